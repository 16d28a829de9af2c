-- SIZES
const
  FIFO_DEPTH: 2;         -- ingress FIFO, 8 in the design
  SLICES: 2;
  SLICE_DEPTH: 1;        -- slice input FIFO, one distributor credit each
  JOIN_DEPTH: 1;         -- reducer join buffer per slice, 4 in the design
  BEATS: 2;              -- beats per destination, 8 in the design
  SLOTS: 2;
  TAGS: 2;               -- two destination indices share each slot
  RESETS: 2;             -- bounded, so that the liveness check cannot drain by a reset

  -- 0 is the design. The run script sets another value to put back a known
  -- fault and see a check catch it: 4, 5, 55 and 6 are the design review
  -- cases, 7 raises ing_active one cycle before the ingress accepts, and 8 lets
  -- the gather engine reset alone without gather_rst_n.
  FAULT: 0;

type
  SliceT: 0..SLICES-1;
  SlotT: scalarset(SLOTS);
  TagT: scalarset(TAGS);
  Index: record
    slot: SlotT;
    tag: TagT;
  end;
  TypeT: 0..1;
  BeatT: 0..BEATS-1;
  CreditT: 0..FIFO_DEPTH;

  Kind: enum { EDGE, CLOSE, CONFIG, RESERVED };
  Config: enum { WEIGHT_ROW, TYPE_MAP, UNDEFINED_ADDRESS };
  Packet: record
    kind: Kind;
    index: Index;
    relation: TypeT;
    config: Config;
  end;

  SlotState: enum { FREE, OPEN, CLOSED };
  SlotEntry: record
    state: SlotState;
    tag: TagT;
  end;

  SliceKind: enum { SLICE_EDGE, SLICE_CLOSE, SLICE_WEIGHT };
  SlicePacket: record
    kind: SliceKind;
    index: Index;        -- the slice sees only the slot; the tag is kept to check ownership
  end;

  Beat: record
    index: Index;
    beat: BeatT;
  end;

var
  -- SENDER
  sender_active: boolean;
  sender_credits: CreditT;
  resets_left: 0..RESETS;

  -- LINK WIRES
  wire_valid: boolean;
  wire: Packet;
  credit_pulses: CreditT;
  ing_active: boolean;
  ingress_accepts: boolean;
  ing_error: boolean;

  -- INGRESS
  fifo: array [0..FIFO_DEPTH-1] of Packet;
  fifo_count: 0..FIFO_DEPTH;

  -- DISTRIBUTOR
  slot_table: array [SlotT] of SlotEntry;
  type_swap: boolean;                                  -- type t goes to slice t, or 1-t when set
  dist_credits: array [SliceT] of 0..SLICE_DEPTH;
  close_order: array [0..SLOTS-1] of Index;
  close_count: 0..SLOTS;

  -- SLICES
  slice_fifo: array [SliceT] of array [0..SLICE_DEPTH-1] of SlicePacket;
  slice_count: array [SliceT] of 0..SLICE_DEPTH;
  slice_owner: array [SliceT] of array [SlotT] of TagT;   -- undefined when the slot holds no sum
  slice_queue: array [SliceT] of array [0..SLOTS-1] of Index;
  slice_queue_count: array [SliceT] of 0..SLOTS;
  slice_beat: array [SliceT] of BeatT;
  output_credits: array [SliceT] of 0..JOIN_DEPTH;

  -- REDUCER AND RESULT PORT
  join: array [SliceT] of array [0..JOIN_DEPTH-1] of Beat;
  join_count: array [SliceT] of 0..JOIN_DEPTH;
  reducer_beats: 0..BEATS;
  reducer_index: Index;
  result_valid: boolean;
  result_dest: Index;


-- HELPERS
function slice_of(relation: TypeT): SliceT;
begin
  if type_swap then
    return 1 - relation;
  end;
  return relation;
end;

function drained(): boolean;
begin
  return close_count = 0 & reducer_beats = 0 & !result_valid;
end;

function closed_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for p: SlotT do
    if slot_table[p].state = CLOSED then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure pop_ingress();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
  assert credit_pulses < FIFO_DEPTH "ing_credit returned beyond the FIFO depth";
  credit_pulses := credit_pulses + 1;
end;

procedure send_slice(s: SliceT; p: SlicePacket);
begin
  assert dist_credits[s] > 0 "packet sent to a slice without a credit";
  assert slice_count[s] < SLICE_DEPTH "slice input FIFO overflow";
  slice_fifo[s][slice_count[s]] := p;
  slice_count[s] := slice_count[s] + 1;
  dist_credits[s] := dist_credits[s] - 1;
end;

procedure pop_slice(s: SliceT);
begin
  for i: 0..SLICE_DEPTH-1 do
    if i + 1 < slice_count[s] then
      slice_fifo[s][i] := slice_fifo[s][i + 1];
    end;
  end;
  undefine slice_fifo[s][slice_count[s] - 1];
  slice_count[s] := slice_count[s] - 1;
  assert dist_credits[s] < SLICE_DEPTH "dist_credit beyond the slice FIFO depth";
  dist_credits[s] := dist_credits[s] + 1;
end;

-- Everything in the cluster goes back to its reset value. The sender is
-- not reset: it learns of the reset only from ing_active.
procedure reset_cluster();
begin
  wire_valid := false;
  undefine wire;
  credit_pulses := 0;
  ing_active := false;
  ingress_accepts := false;
  ing_error := false;
  undefine fifo;
  fifo_count := 0;
  for p: SlotT do
    slot_table[p].state := FREE;
    undefine slot_table[p].tag;
  end;
  type_swap := false;
  for s: SliceT do
    dist_credits[s] := SLICE_DEPTH;
    slice_count[s] := 0;
    slice_queue_count[s] := 0;
    slice_beat[s] := 0;
    output_credits[s] := JOIN_DEPTH;
    join_count[s] := 0;
  end;
  undefine close_order;
  close_count := 0;
  undefine slice_fifo;
  undefine slice_owner;
  undefine slice_queue;
  undefine join;
  reducer_beats := 0;
  undefine reducer_index;
  result_valid := false;
  undefine result_dest;
end;


startstate "power-up"
begin
  reset_cluster();
  ing_active := true;
  ingress_accepts := true;
  sender_active := true;
  sender_credits := FIFO_DEPTH;
  resets_left := RESETS;
end;


-- SENDER
function sender_may_send(): boolean;
begin
  return sender_active & sender_credits > 0 & !wire_valid;
end;

procedure send(p: Packet);
begin
  wire := p;
  wire_valid := true;
  sender_credits := sender_credits - 1;
end;

ruleset slot: SlotT; tag: TagT; relation: TypeT do
  rule "send edge" sender_may_send() ==>
  var p: Packet;
  begin
    p.kind := EDGE;
    p.index.slot := slot;
    p.index.tag := tag;
    p.relation := relation;
    undefine p.config;
    send(p);
  end;
end;

ruleset slot: SlotT; tag: TagT do
  rule "send close" sender_may_send() ==>
  var p: Packet;
  begin
    p.kind := CLOSE;
    p.index.slot := slot;
    p.index.tag := tag;
    undefine p.relation;
    undefine p.config;
    send(p);
  end;
end;

ruleset config: Config do
  rule "send configuration write" sender_may_send() ==>
  var p: Packet;
  begin
    p.kind := CONFIG;
    undefine p.index;
    undefine p.relation;
    p.config := config;
    send(p);
  end;
end;

rule "send reserved kind" sender_may_send() ==>
var p: Packet;
begin
  p.kind := RESERVED;
  undefine p.index;
  undefine p.relation;
  undefine p.config;
  send(p);
end;

rule "sender takes a credit" credit_pulses > 0 ==>
begin
  assert sender_active "ing_credit while the sender holds no credits";
  assert sender_credits < FIFO_DEPTH "ing_credit beyond the sender's credit limit";
  sender_credits := sender_credits + 1;
  credit_pulses := credit_pulses - 1;
end;

rule "sender sees ing_active rise" ing_active & !sender_active ==>
begin
  sender_active := true;
  sender_credits := FIFO_DEPTH;
end;

rule "sender sees ing_active fall" !ing_active & sender_active & FAULT != 6 ==>
begin
  sender_active := false;
  sender_credits := 0;
end;


-- RESET
rule "cluster reset" ing_active & resets_left > 0 ==>
begin
  reset_cluster();
  resets_left := resets_left - 1;
end;

-- The gather engine's reset holds gather_rst_n low, which resets the
-- cluster as well. The packet on the wire in that cycle is lost with both.
rule "gather engine reset" sender_active & resets_left > 0 ==>
begin
  sender_active := false;
  sender_credits := 0;
  if FAULT != 8 then
    reset_cluster();
  end;
  resets_left := resets_left - 1;
end;

-- Release needs the sender to have seen ing_active low and the packet it
-- may have sent in that cycle to be gone. The reset pulse is far longer.
rule "cluster reset ends" !ing_active & (!sender_active | FAULT = 6) & !wire_valid ==>
begin
  ing_active := true;
  ingress_accepts := FAULT != 7;
  if FAULT = 6 then
    credit_pulses := FIFO_DEPTH;
  end;
end;

rule "ingress leaves reset late" ing_active & !ingress_accepts ==>
begin
  ingress_accepts := true;
end;


-- INGRESS
rule "ingress takes the wire" wire_valid ==>
begin
  if ingress_accepts then
    assert fifo_count < FIFO_DEPTH "ingress FIFO overflow";
    fifo[fifo_count] := wire;
    fifo_count := fifo_count + 1;
  end;
  wire_valid := false;
  undefine wire;
end;


-- DISTRIBUTOR
function slot_matches(index: Index): boolean;
begin
  return slot_table[index.slot].state != FREE & slot_table[index.slot].tag = index.tag;
end;

function head_moves(): boolean;
var p: Packet;
begin
  p := fifo[0];
  switch p.kind
  case EDGE:
    switch slot_table[p.index.slot].state
    case CLOSED:
      return false;
    case OPEN:
      if !slot_matches(p.index) & FAULT != 5 then
        return FAULT != 55;
      end;
    end;
    return dist_credits[slice_of(p.relation)] > 0;
  case CLOSE:
    switch slot_table[p.index.slot].state
    case CLOSED:
      return false;
    case OPEN:
      if !slot_matches(p.index) then
        return true;
      end;
    end;
    return forall s: SliceT do dist_credits[s] > 0 end;
  case CONFIG:
    if !drained() & FAULT != 4 then
      return false;
    end;
    if p.config = WEIGHT_ROW then
      return dist_credits[0] > 0;
    end;
    return true;
  case RESERVED:
    return true;
  end;
end;

rule "distributor takes the FIFO head" ing_active & fifo_count > 0 & head_moves() ==>
var p: Packet;
var q: SlicePacket;
begin
  p := fifo[0];
  switch p.kind
  case EDGE:
    if slot_table[p.index.slot].state = OPEN & !slot_matches(p.index) & FAULT != 5 then
      ing_error := true;
    else
      slot_table[p.index.slot].state := OPEN;
      slot_table[p.index.slot].tag := p.index.tag;
      q.kind := SLICE_EDGE;
      q.index := p.index;
      send_slice(slice_of(p.relation), q);
    end;

  case CLOSE:
    -- A close of a free slot is a destination with no edges.
    if (slot_table[p.index.slot].state = OPEN & slot_matches(p.index)) |
       slot_table[p.index.slot].state = FREE then
      slot_table[p.index.slot].state := CLOSED;
      slot_table[p.index.slot].tag := p.index.tag;
      q.kind := SLICE_CLOSE;
      q.index := p.index;
      for s: SliceT do
        send_slice(s, q);
      end;
      assert close_count < SLOTS "close-order FIFO overflow";
      close_order[close_count] := p.index;
      close_count := close_count + 1;
    else
      ing_error := true;
    end;

  case CONFIG:
    assert forall r: SlotT do slot_table[r].state != CLOSED end
      "configuration applied before an earlier closed destination left";
    switch p.config
    case WEIGHT_ROW:
      q.kind := SLICE_WEIGHT;
      undefine q.index;
      send_slice(0, q);
    case TYPE_MAP:
      type_swap := !type_swap;
    case UNDEFINED_ADDRESS:
      ing_error := true;
    end;

  case RESERVED:
    ing_error := true;
  end;
  pop_ingress();
end;


-- SLICES
ruleset s: SliceT do
  rule "slice takes its FIFO head" slice_count[s] > 0 &
    (slice_fifo[s][0].kind != SLICE_CLOSE | slice_queue_count[s] < SLOTS) ==>
  var p: SlicePacket;
  begin
    p := slice_fifo[s][0];
    switch p.kind
    case SLICE_EDGE:
      assert !exists i: 0..SLOTS-1 do
        i < slice_queue_count[s] & slice_queue[s][i].slot = p.index.slot end
        "edge for a slot whose destination is still in the transform";
      if !isundefined(slice_owner[s][p.index.slot]) then
        assert slice_owner[s][p.index.slot] = p.index.tag
          "edge added into another destination's sum";
      end;
      slice_owner[s][p.index.slot] := p.index.tag;

    case SLICE_CLOSE:
      if !isundefined(slice_owner[s][p.index.slot]) then
        assert slice_owner[s][p.index.slot] = p.index.tag
          "close of a slot that holds another destination";
      end;
      undefine slice_owner[s][p.index.slot];
      slice_queue[s][slice_queue_count[s]] := p.index;
      slice_queue_count[s] := slice_queue_count[s] + 1;

    case SLICE_WEIGHT:
      assert slice_queue_count[s] = 0 & slice_beat[s] = 0
        "weight row written during an earlier destination's transform";
    end;
    pop_slice(s);
  end;

  rule "slice sends a beat" slice_queue_count[s] > 0 & output_credits[s] > 0 ==>
  begin
    assert join_count[s] < JOIN_DEPTH "join buffer overflow";
    join[s][join_count[s]].index := slice_queue[s][0];
    join[s][join_count[s]].beat := slice_beat[s];
    join_count[s] := join_count[s] + 1;
    output_credits[s] := output_credits[s] - 1;
    if slice_beat[s] = BEATS - 1 then
      slice_beat[s] := 0;
      for i: 0..SLOTS-1 do
        if i + 1 < slice_queue_count[s] then
          slice_queue[s][i] := slice_queue[s][i + 1];
        end;
      end;
      undefine slice_queue[s][slice_queue_count[s] - 1];
      slice_queue_count[s] := slice_queue_count[s] - 1;
    else
      slice_beat[s] := slice_beat[s] + 1;
    end;
  end;
end;


-- REDUCER
rule "reducer joins a beat" reducer_beats < BEATS &
  forall s: SliceT do join_count[s] > 0 end ==>
begin
  assert close_count > 0 "beat for a destination that was never closed";
  for s: SliceT do
    assert join[s][0].index = close_order[0] "slices out of close order";
    assert join[s][0].beat = reducer_beats "beats out of order";
    for i: 0..JOIN_DEPTH-1 do
      if i + 1 < join_count[s] then
        join[s][i] := join[s][i + 1];
      end;
    end;
    undefine join[s][join_count[s] - 1];
    join_count[s] := join_count[s] - 1;
    assert output_credits[s] < JOIN_DEPTH "red_credit beyond the join buffer depth";
    output_credits[s] := output_credits[s] + 1;
  end;
  reducer_index := close_order[0];
  reducer_beats := reducer_beats + 1;
end;

rule "reducer presents a result" reducer_beats = BEATS & !result_valid ==>
begin
  assert close_order[0] = reducer_index "result does not match the close-order FIFO";
  result_valid := true;
  result_dest := reducer_index;
  for i: 0..SLOTS-1 do
    if i + 1 < close_count then
      close_order[i] := close_order[i + 1];
    end;
  end;
  undefine close_order[close_count - 1];
  close_count := close_count - 1;
  reducer_beats := 0;
  undefine reducer_index;
end;

rule "node store takes the result" result_valid & ing_active ==>
begin
  assert slot_table[result_dest.slot].state = CLOSED & slot_matches(result_dest)
    "result for a destination that is not closed";
  slot_table[result_dest.slot].state := FREE;
  undefine slot_table[result_dest.slot].tag;
  result_valid := false;
  undefine result_dest;
end;


-- CHECKS
invariant "credits never exceed free ingress entries"
  (ing_active & sender_active) ->
    sender_credits + (wire_valid ? 1 : 0) + fifo_count + credit_pulses <= FIFO_DEPTH;

invariant "no ingress credit is lost"
  (ing_active & sender_active) ->
    sender_credits + (wire_valid ? 1 : 0) + fifo_count + credit_pulses = FIFO_DEPTH;

invariant "slice credits match the slice FIFOs"
  forall s: SliceT do dist_credits[s] + slice_count[s] = SLICE_DEPTH end;

invariant "nothing held in reset"
  !ing_active -> (fifo_count = 0 & credit_pulses = 0 & !result_valid &
                  forall p: SlotT do slot_table[p].state = FREE end);

invariant "every closed slot is in the close order or at the port"
  closed_slots() = close_count + (result_valid ? 1 : 0);

liveness "the cluster can always drain to idle"
  ing_active & sender_active & sender_credits = FIFO_DEPTH & fifo_count = 0 &
  drained() & forall p: SlotT do slot_table[p].state = FREE end &
  forall s: SliceT do slice_count[s] = 0 & slice_queue_count[s] = 0 &
                       join_count[s] = 0 end;
