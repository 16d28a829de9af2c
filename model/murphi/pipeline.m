-- SIZES AND REVISION
const
  SLOTS: 2;               -- even slots (0, 2, 4), so all share bank pair {0, 1}
  MAX_EDGES: 2;           -- edges of one destination and type slot
  GROUPED: true;          -- false: edges of destinations interleave freely
  MARKER_DEPTH: 2;
  TRANSFORM_DEPTH: 4;
  HOLDOFF: 3;             -- cycles after the second transform read with load_ready ignored

  -- ECO compare of a merge about to issue with the tags of these stages
  ECO: false;
  COMPARE_ISSUE: true;
  COMPARE_READ: true;
  COMPARE_DATA: true;
  COMPARE_ADD: true;
  COMPARE_WRITE: false;

  CHECK_WINDOW: true;
  CHECK_UNGROUPED: true;  -- false: skip the sums of a destination whose edges were not back to back

  -- 0 is the design. Each other value puts back one fault, so that a check
  -- is seen to catch it.
  --  1  marker enters the transform queue from the issue register (DR-1)
  --  2  transform read ignores the valid bit (DR-2)
  --  3  merge read ignores the valid bit
  --  4  merge ignores the bank-conflict rule
  --  5  capture_free of type slot 1 ignores the priority of type slot 0
  --  6  close_room ignores the marker queue
  --  7  close_room ignores the transform queue
  --  8  close leaves its run in the combining register
  --  9  transform queue place never returned
  -- 10  newest marker issued first
  FAULT: 0;

  BAD: MAX_EDGES + 1;     -- a stale or overflowed sum

  -- STAGES
  ISSUE: 0;
  READ: 1;                -- SRAM read sampled as a merge or load enters this stage
  DATA: 2;
  ADD: 3;                 -- sum_* in the RTL
  WRITE: 4;               -- SRAM write sampled as a merge leaves this stage

type
  SlotT: scalarset(SLOTS);
  OrderIndex: 0..SLOTS-1;
  TypeSlotT: 0..1;
  BankT: 0..3;
  Value: 0..BAD;
  StageT: ISSUE..WRITE;
  MarkerIndex: 0..MARKER_DEPTH-1;
  TransformIndex: 0..TRANSFORM_DEPTH-1;

  Op: enum { NONE, MERGE, MARKER, LOAD };

  Stage: record
    op: Op;
    slot: SlotT;
    type_slot: TypeSlotT;
    run: Value;           -- run data registers, issue to read data stage
    data: Value;          -- read data, then the sum from the add stage on
  end;

  Run: record
    busy: boolean;
    slot: SlotT;
    sum: Value;
  end;

  Capture: record
    pending: boolean;
    slot: SlotT;
    run: Value;
  end;

  Kind: enum { EDGE, CLOSE };
  Status: enum { FREE, OPEN, DONE, CLOSED };

var
  -- INPUT FIFO HEAD
  head_valid: boolean;
  head_kind: Kind;
  head_slot: SlotT;
  head_type_slot: TypeSlotT;

  -- AGGREGATOR
  combining: array [TypeSlotT] of Run;
  capture: array [TypeSlotT] of Capture;

  -- BANK SCHEDULER
  merge_ready: array [TypeSlotT] of boolean;   -- registered issue decision
  capture_free: array [TypeSlotT] of boolean;
  close_room: boolean;
  stage: array [StageT] of Stage;
  marker_queue: array [MarkerIndex] of SlotT;
  marker_count: 0..MARKER_DEPTH;
  transform_queue: array [TransformIndex] of SlotT;
  transform_count: 0..TRANSFORM_DEPTH;
  transform_reserved: 0..TRANSFORM_DEPTH;
  load_type_slot: TypeSlotT;
  load_holdoff: 0..HOLDOFF;

  -- PARTIAL-SUM STORE
  sram: array [SlotT] of array [TypeSlotT] of Value;
  entry_valid: array [SlotT] of array [TypeSlotT] of boolean;

  -- TRANSFORM INPUT
  loaded: boolean;
  loaded_slot: SlotT;

  -- GHOST STATE OF THE INPUT
  status: array [SlotT] of Status;
  current: SlotT;                              -- grouped input: slot taking edges
  expected: array [SlotT] of array [TypeSlotT] of 0..MAX_EDGES;
  interrupted: array [SlotT] of boolean;       -- another destination's edge came since this one's last
  ungrouped: array [SlotT] of boolean;
  close_order: array [OrderIndex] of SlotT;
  close_count: 0..SLOTS;


-- HELPERS
-- Bank = {slot[0], type slot}, and slot[0] is 0 for every modelled slot.
function bank(s: SlotT; t: TypeSlotT): BankT;
begin
  return t;
end;

function add(a: Value; b: Value): Value;
begin
  if a = BAD | b = BAD | a + b > MAX_EDGES then
    return BAD;
  end;
  return a + b;
end;

function is_merge(k: StageT; s: SlotT; t: TypeSlotT): boolean;
begin
  return stage[k].op = MERGE & stage[k].slot = s & stage[k].type_slot = t;
end;

function compared(k: StageT): boolean;
begin
  switch k
  case ISSUE:
    return COMPARE_ISSUE;
  case READ:
    return COMPARE_READ;
  case DATA:
    return COMPARE_DATA;
  case ADD:
    return COMPARE_ADD;
  else
    return COMPARE_WRITE;
  end;
end;

function holds(t: TypeSlotT; s: SlotT): boolean;
begin
  return combining[t].busy & combining[t].slot = s;
end;


-- BANK SCHEDULER DECISIONS
function written_next_edge(b: BankT): boolean;
begin
  return stage[ADD].op = MERGE & bank(stage[ADD].slot, stage[ADD].type_slot) = b;
end;

-- One comparator a stage: the stage's tag against the capture tag of the
-- stage's own type slot.
function window_hit(t: TypeSlotT; k: StageT): boolean;
begin
  return ECO & compared(k) & is_merge(k, capture[t].slot, t);
end;

function merge_can_issue(t: TypeSlotT): boolean;
begin
  return capture[t].pending &
         (FAULT = 4 | !written_next_edge(bank(capture[t].slot, t))) &
         !exists k: StageT do window_hit(t, k) end;
end;

function marker_head(): MarkerIndex;
begin
  return FAULT = 10 ? marker_count - 1 : 0;
end;

function marker_ready(): boolean;
begin
  return marker_count > 0 & !capture[0].pending & !capture[1].pending;
end;

function load_clear(): boolean;
begin
  return transform_count > 0 &
         (load_type_slot = 1 | (!loaded & load_holdoff = 0)) &
         !written_next_edge(bank(transform_queue[0], load_type_slot));
end;


-- INPUT STALL
function ends_run(t: TypeSlotT): boolean;
begin
  if head_kind = EDGE then
    return t = head_type_slot & combining[t].busy & combining[t].slot != head_slot;
  end;
  return holds(t, head_slot);
end;

function input_ready(): boolean;
begin
  if !head_valid then
    return true;
  end;
  return (head_kind = EDGE | close_room) &
         forall t: TypeSlotT do ends_run(t) -> capture_free[t] end;
end;


-- ONE CLOCK CYCLE
procedure clear_stage(var x: Stage);
begin
  x.op := NONE;
  undefine x.slot;
  undefine x.type_slot;
  undefine x.run;
  undefine x.data;
end;

procedure push_transform(s: SlotT);
begin
  transform_queue[transform_count] := s;
  transform_count := transform_count + 1;
end;

procedure pop_transform();
begin
  for i: TransformIndex do
    if i < transform_count - 1 then
      transform_queue[i] := transform_queue[i + 1];
    end;
  end;
  undefine transform_queue[transform_count - 1];
  transform_count := transform_count - 1;
end;

procedure transform_read(s: SlotT; t: TypeSlotT; value: Value);
begin
  assert !exists k: StageT do is_merge(k, s, t) end &
         !(capture[t].pending & capture[t].slot = s) & !holds(t, s)
    "transform read overtakes a merge of its own destination";
  if expected[s][t] = 0 then
    assert value = 0 "entry never merged does not read as zero";
  end;
  if CHECK_UNGROUPED | !ungrouped[s] then
    assert value = expected[s][t] "transform reads a wrong sum";
  end;
end;

procedure free_slot(s: SlotT);
begin
  status[s] := FREE;
  for u: TypeSlotT do
    expected[s][u] := 0;
  end;
  interrupted[s] := false;
  ungrouped[s] := false;
end;

procedure cycle(start: boolean);
var issue: Stage;
var pick_merge: array [TypeSlotT] of boolean;
var pick_marker: boolean;
var pick_load: boolean;
var transform_pop: boolean;
var accept: boolean;
var close_accept: boolean;
var capture_load: array [TypeSlotT] of boolean;
var reserved_bound: 0..TRANSFORM_DEPTH + 1;
var read_value: Value;
var s: SlotT;
var t: TypeSlotT;
begin
  -- issue arbitration
  pick_merge[0] := merge_ready[0];
  pick_merge[1] := !merge_ready[0] & merge_ready[1];
  pick_marker := marker_ready();
  pick_load := !merge_ready[0] & !merge_ready[1] & !pick_marker & load_clear();
  transform_pop := pick_load & load_type_slot = 1;

  clear_stage(issue);
  for u: TypeSlotT do
    if pick_merge[u] then
      issue.op := MERGE;
      issue.slot := capture[u].slot;
      issue.type_slot := u;
      issue.run := capture[u].run;
    end;
  end;
  if pick_marker then
    issue.op := MARKER;
    issue.slot := marker_queue[marker_head()];
  end;
  if pick_load then
    issue.op := LOAD;
    issue.slot := transform_queue[0];
    issue.type_slot := load_type_slot;
  end;

  -- input stall
  accept := head_valid & input_ready();
  close_accept := accept & head_kind = CLOSE;
  for u: TypeSlotT do
    capture_load[u] := accept & ends_run(u);
  end;

  -- clock edge: SRAM accesses
  if stage[ISSUE].op = MERGE | stage[ISSUE].op = LOAD then
    s := stage[ISSUE].slot;
    t := stage[ISSUE].type_slot;
    if stage[WRITE].op = MERGE then
      assert bank(s, t) != bank(stage[WRITE].slot, stage[WRITE].type_slot)
        "read and write on one bank at one edge";
    end;
    if entry_valid[s][t] | (FAULT = 2 & stage[ISSUE].op = LOAD) | (FAULT = 3 & stage[ISSUE].op = MERGE) then
      read_value := sram[s][t];
    else
      read_value := 0;
    end;
    if stage[ISSUE].op = MERGE then
      if CHECK_WINDOW then
        assert !exists k: StageT do k != ISSUE & is_merge(k, s, t) end
          "merge reads an entry before an earlier merge of it has written (lost update)";
      end;
    else
      transform_read(s, t, read_value);

      -- The stale sum left behind is never read while the valid bit is
      -- clear. Making it BAD merges states that differ only in stale sums.
      entry_valid[s][t] := false;
      sram[s][t] := BAD;
    end;
  end;
  if stage[WRITE].op = MERGE then
    sram[stage[WRITE].slot][stage[WRITE].type_slot] := stage[WRITE].data;
    entry_valid[stage[WRITE].slot][stage[WRITE].type_slot] := true;
  end;

  -- clock edge: transform queue
  if transform_pop then
    assert close_count > 0 & close_order[0] = transform_queue[0] "transform out of close order";
    for i: OrderIndex do
      if i < close_count - 1 then
        close_order[i] := close_order[i + 1];
      end;
    end;
    undefine close_order[close_count - 1];
    close_count := close_count - 1;
    pop_transform();
  end;
  if FAULT = 1 then
    if stage[ISSUE].op = MARKER then
      push_transform(stage[ISSUE].slot);
    end;
  elsif stage[WRITE].op = MARKER then
    push_transform(stage[WRITE].slot);
  end;
  -- A place is reserved by the close and returned by the second read.
  reserved_bound := transform_reserved + (close_accept ? 1 : 0);
  assert reserved_bound - (transform_pop ? 1 : 0) <= TRANSFORM_DEPTH "transform queue overflow";
  transform_reserved := reserved_bound - (transform_pop & FAULT != 9 ? 1 : 0);
  if pick_load then
    load_type_slot := 1 - load_type_slot;
  end;
  if transform_pop then
    load_holdoff := HOLDOFF;
  elsif load_holdoff > 0 then
    load_holdoff := load_holdoff - 1;
  end;

  -- clock edge: transform input
  if stage[DATA].op = LOAD then
    assert !loaded "transform input overwritten before its destination started";
  end;
  if start then
    loaded := false;
    free_slot(loaded_slot);
    undefine loaded_slot;
  end;
  if stage[DATA].op = LOAD & stage[DATA].type_slot = 1 then
    loaded := true;
    loaded_slot := stage[DATA].slot;
  end;

  -- clock edge: pipeline registers
  stage[WRITE] := stage[ADD];
  stage[ADD] := stage[DATA];
  if stage[DATA].op = MERGE then
    stage[ADD].data := add(stage[DATA].data, stage[DATA].run);
    undefine stage[ADD].run;
  elsif stage[DATA].op = LOAD then
    clear_stage(stage[ADD]);
  end;
  stage[DATA] := stage[READ];
  stage[READ] := stage[ISSUE];
  if stage[ISSUE].op = MERGE then
    stage[READ].data := read_value;
  end;
  stage[ISSUE] := issue;

  -- clock edge: capture registers, released at issue
  for u: TypeSlotT do
    if pick_merge[u] then
      capture[u].pending := false;
      undefine capture[u].slot;
      undefine capture[u].run;
    end;
    if capture_load[u] then
      assert !capture[u].pending "capture register loaded before its merge issued";
      capture[u].pending := true;
      capture[u].slot := combining[u].slot;
      capture[u].run := combining[u].sum;
    end;
  end;

  -- clock edge: combining registers
  if accept then
    if head_kind = EDGE then
      t := head_type_slot;
      if capture_load[t] | !combining[t].busy then
        combining[t].sum := 1;
      else
        combining[t].sum := add(combining[t].sum, 1);
      end;
      combining[t].busy := true;
      combining[t].slot := head_slot;
    else
      for u: TypeSlotT do
        if capture_load[u] & FAULT != 8 then
          combining[u].busy := false;
          undefine combining[u].slot;
          undefine combining[u].sum;
        end;
      end;
    end;
  end;

  -- clock edge: marker queue
  if pick_marker then
    for i: MarkerIndex do
      if i >= marker_head() & i < marker_count - 1 then
        marker_queue[i] := marker_queue[i + 1];
      end;
    end;
    undefine marker_queue[marker_count - 1];
    marker_count := marker_count - 1;
  end;
  if close_accept then
    assert marker_count < MARKER_DEPTH "marker queue overflow";
    marker_queue[marker_count] := head_slot;
    marker_count := marker_count + 1;
  end;

  -- clock edge: registered flags
  close_room := (FAULT = 6 | marker_count != MARKER_DEPTH) &
                (FAULT = 7 | reserved_bound != TRANSFORM_DEPTH);
  for u: TypeSlotT do
    merge_ready[u] := merge_can_issue(u);
  end;
  capture_free[0] := !capture[0].pending | merge_ready[0];
  capture_free[1] := !capture[1].pending | (merge_ready[1] & (FAULT = 5 | !merge_ready[0]));

  if accept then
    head_valid := false;
    undefine head_kind;
    undefine head_slot;
    undefine head_type_slot;
  end;
end;


-- INPUT
function edge_allowed(s: SlotT; t: TypeSlotT): boolean;
begin
  if expected[s][t] = MAX_EDGES then
    return false;
  end;
  if !GROUPED then
    return status[s] = FREE | status[s] = OPEN;
  end;
  return status[s] = FREE | (status[s] = OPEN & current = s);
end;

procedure arrive_edge(s: SlotT; t: TypeSlotT);
begin
  if GROUPED & status[s] = FREE & !isundefined(current) then
    status[current] := DONE;
  end;
  if !CHECK_UNGROUPED then
    if interrupted[s] then
      ungrouped[s] := true;
    end;
    interrupted[s] := false;
    for r: SlotT do
      if r != s & status[r] = OPEN then
        interrupted[r] := true;
      end;
    end;
  end;
  if GROUPED then
    current := s;
  end;
  status[s] := OPEN;
  expected[s][t] := expected[s][t] + 1;
  head_valid := true;
  head_kind := EDGE;
  head_slot := s;
  head_type_slot := t;
end;

procedure arrive_close(s: SlotT);
begin
  if GROUPED & !isundefined(current) then
    if current = s then
      undefine current;
    end;
  end;
  status[s] := CLOSED;
  close_order[close_count] := s;
  close_count := close_count + 1;
  head_valid := true;
  head_kind := CLOSE;
  head_slot := s;
  undefine head_type_slot;
end;

-- Every value that belongs to an unchecked destination is made BAD, so
-- that the data check catches any of it that reaches another destination.
-- This also merges the many states that differ only in unchecked sums.
procedure taint_ungrouped();
begin
  if !CHECK_UNGROUPED then
    for s: SlotT do
      if ungrouped[s] then
        for t: TypeSlotT do
          sram[s][t] := BAD;
          if holds(t, s) then
            combining[t].sum := BAD;
          end;
          if capture[t].pending & capture[t].slot = s then
            capture[t].run := BAD;
          end;
        end;
        for k: StageT do
          if stage[k].op = MERGE & stage[k].slot = s then
            if k <= DATA then
              stage[k].run := BAD;
            end;
            if k >= READ then
              stage[k].data := BAD;
            end;
          end;
        end;
      end;
    end;
  end;
end;

startstate "after reset"
begin
  head_valid := false;
  undefine head_kind;
  undefine head_slot;
  undefine head_type_slot;
  for t: TypeSlotT do
    combining[t].busy := false;
    undefine combining[t].slot;
    undefine combining[t].sum;
    capture[t].pending := false;
    undefine capture[t].slot;
    undefine capture[t].run;
    merge_ready[t] := false;
    capture_free[t] := true;
  end;
  close_room := true;
  for k: StageT do
    clear_stage(stage[k]);
  end;
  undefine marker_queue;
  marker_count := 0;
  undefine transform_queue;
  transform_count := 0;
  transform_reserved := 0;
  load_type_slot := 0;
  load_holdoff := 0;

  -- SRAM contents are not cleared by reset, so every entry starts stale.
  for s: SlotT do
    for t: TypeSlotT do
      sram[s][t] := BAD;
      entry_valid[s][t] := false;
      expected[s][t] := 0;
    end;
    status[s] := FREE;
    interrupted[s] := false;
    ungrouped[s] := false;
  end;
  loaded := false;
  undefine loaded_slot;
  undefine current;
  undefine close_order;
  close_count := 0;
end;


-- The transform takes its loaded destination at any cycle. Its slot is freed
-- at once, since a later result only delays a reuse that the sender may delay.
ruleset start: boolean do
  rule "cycle without input" start -> loaded ==>
  begin
    cycle(start);
    taint_ungrouped();
  end;

  ruleset s: SlotT; t: TypeSlotT do
    rule "cycle, edge arrives" (start -> loaded) & input_ready() & edge_allowed(s, t) ==>
    begin
      cycle(start);
      arrive_edge(s, t);
      taint_ungrouped();
    end;
  end;

  ruleset s: SlotT do
    rule "cycle, close arrives" (start -> loaded) & input_ready() & status[s] != CLOSED ==>
    begin
      cycle(start);
      arrive_close(s);
      taint_ungrouped();
    end;
  end;
end;


-- CHECKS
invariant "a valid entry holds a good sum"
  forall s: SlotT do forall t: TypeSlotT do
    (entry_valid[s][t] & !ungrouped[s]) -> sram[s][t] != BAD
  end end;

-- Two runs of one entry always have a run of another entry of their type slot
-- between them, so their merges issue at least two cycles apart.
invariant "a captured run never meets a merge of its own entry in the issue register"
  forall t: TypeSlotT do
    (capture[t].pending & stage[ISSUE].op = MERGE & stage[ISSUE].type_slot = t) ->
      stage[ISSUE].slot != capture[t].slot
  end;

liveness "the slice can always drain to idle"
  !head_valid & !loaded & marker_count = 0 & transform_count = 0 &
  forall t: TypeSlotT do !combining[t].busy & !capture[t].pending end &
  forall k: StageT do stage[k].op = NONE end;

-- CASES REACHED
-- Rumur fails a cover that is never hit, so a case that one revision cannot
-- reach is written to hold trivially there.
cover "a bank conflict holds a merge"
  exists t: TypeSlotT do
    capture[t].pending & written_next_edge(bank(capture[t].slot, t))
  end;

cover "a held merge stalls the input"
  GROUPED | (head_valid & head_kind = EDGE & !input_ready());

cover "a close waits for close_room"
  (SLOTS <= MARKER_DEPTH & SLOTS <= TRANSFORM_DEPTH) | (head_valid & head_kind = CLOSE & !close_room);

cover "both capture registers wait"
  capture[0].pending & capture[1].pending;

cover "a marker waits behind a captured run"
  marker_count > 0 & !marker_ready();

-- With one transform queue place no merge can run while a destination is read.
cover "a transform read waits for a merge write"
  TRANSFORM_DEPTH = 1 |
  (transform_count > 0 & (load_type_slot = 1 | (!loaded & load_holdoff = 0)) & !load_clear());

cover "an ECO compare holds a merge at the read stage"
  !ECO | exists t: TypeSlotT do capture[t].pending & window_hit(t, READ) end;

cover "an ECO compare holds a merge at the read data stage"
  !ECO | exists t: TypeSlotT do capture[t].pending & window_hit(t, DATA) end;
