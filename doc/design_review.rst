Design review
=============

The plan was reviewed before design work by reviewers who saw only the requirements and the plan. Each
finding was shown with a failing case. The table keeps the result, with the fix now in the plan and the
test or run that covers it. Bench runs are named by their plusargs (``signoff/shama_rtu.toml``), flow runs
by their make target.

The second review (DR-15 to DR-18) took the plan with its reset, stall and protocol rules. The third took the
revised merge pipeline of DR-14, the top's clock trunk and the north row's buses. Its cases that held were
these: grouped input keeps every update with the capture register released at issue, markers never overtake
their merges, bank holds, markers and transform reads cannot deadlock, ungrouped runs 0, 2, 0 of one type
slot lose an update in the base and not with the compare, the run data flops fit the size limit, and the
north row's buses fit on M7 over the south row. Its findings are DR-19 and DR-20.

The fourth review read the routed top of release 1.0 (chain C's final database and its sign-off run after the
release run) for its worst paths, clock tree, slew misses, constraints and hand-off, and then took the plan's
second clock design. The slice of both revisions passes and was not reopened. Its cases that held were these: the
centre-rooted, mirror-symmetric trunk fits the layer directions and the width tables (0.544 um with double spacing
clears the M6 strap pairs and the M7 straps), about 50 ps a stage is reachable on that width, the global router
accepts pre-routed nets, the worst setup path (0.738 ns of data) keeps about +65 ps once the skew is gone with
0.6 ns of clock path not common to launch and capture, and scan shift through the root mux and the top-to-slice
lockup latches is sound.
Its findings are DR-21 to DR-27. Their rows name the checks and runs that are to cover them, and the results of
those are in the run records.
State on 2026-12-27, 07:00: DR-26 is covered (``make handoff-sdc-test`` passes). DR-21, DR-24 and DR-25 have had
one sign-off run on the second clock design's trial (record *Top clock tree, second design*), which still misses
setup, FF hold and port skew at SS and TT, and whose lvs and routing checks failed on shorts to the trunk. Their
cause is found and held against (section *Trunk held against the signal route* of that record), and DR-25's
final tap pass on the whole extraction and the split of the distributor's slow gated-clock net are in the ECO
stage. The held route's ECO stage kept the signal wires off the trunk, but the router rerouted part of the
trunk's own M6 and the stage refused the layout, so it has no sign-off run. DR-22's check runs and fails (record *Top wire RC
correlation*); the review's 18.9 ohm/um and 0.33 fF/um were not found. DR-23's slew misses were read; most went
with the extraction in pieces, and the end-cell fix is not in the flow. DR-27's release run from an empty build has
not been made for the second design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Idle transform; one edge of destination 0, then its close. The merge writes land after the
       transform has read both entries, so the result lacks the edge and a stale valid entry is left for
       destination 128.
     - serious
     - A close marker runs through the merge pipeline and enters the transform queue from the write stage
       of its last merge.
     - bench run ``test=corner``; pipeline model (transform reads the final sum)
   * - DR-2
     - Slot 5 held type-1 sums of an earlier destination. Destination 133 has type-0 edges only, and its
       transform adds the old type-1 rows. After reset the first results are unknown.
     - serious
     - The transform selects zero for an entry whose valid bit is clear, as the merge does.
     - bench run ``test=corner`` (one type only, close with no edges, first destination after reset)
   * - DR-3
     - One accumulator per multiplier needs 192 cycles at 12 MACs (171 required) and 128 at 20 (103
       required).
     - serious
     - 32 accumulators in a ring rotating by MACS places a cycle, products in (type, input, output) order
       from a two-row weight window: ceil(2048 / MACS) cycles for every MACS from 12 to 20.
     - reference model schedule check for MACS 12 to 20; ``test=workload`` (``dest_cycles``)
   * - DR-4
     - A reducer shift written after a layer's last close takes effect at once, so up to 128 earlier
       destinations leave scaled wrongly. Weights and slice shifts fail the same way.
     - serious
     - A configuration write waits until every destination closed before it has left the result port.
     - bench run ``test=config``
   * - DR-5
     - An edge for destination 133 arrives while destination 5 is open on slot 5. It adds into destination
       5, or, if stalled, blocks the close of 5 behind it for ever.
     - serious
     - A slot table at the distributor. Only a closed, waiting slot stalls. A packet for a slot open under
       another index is dropped with the credit returned and sets ``ing_error``. (A close of a free slot
       was dropped too, until DR-17.)
     - bench run ``test=protocol``; link model (deadlock freedom)
   * - DR-6
     - The cluster alone is reset while the sender holds eight credits. After release the cluster grants
       eight more and the ninth packet of the next burst overflows the FIFO.
     - serious
     - ``ing_active`` is low in reset. The sender holds no credits while it is low and takes eight when it
       rises.
     - bench run ``test=reset``; link model (reset at any time)
   * - DR-7
     - The slice's IR run fed its M6 pins along their length, but the top feeds them only where M7 straps
       cross. With 8.6 uA/um per 0.288 um strap the drop between feeds 95 um apart is 2.0%, seen at
       neither level.
     - serious
     - M7 straps over each slice about 20 um apart per net, and the slice's IR run fed at exactly those
       crossings.
     - slice ``ir`` with those power sources; top ``ir`` (full pass)
   * - DR-8
     - The ECO adds about four gate levels (100 to 120 ps at SS) to the stall. The SRAM inputs it reaches
       have about 75 ps less than a flop, so an 80 ps reserve missed by up to 100 ps.
     - serious
     - The bank scheduler's issue is registered, and every endpoint of the stall keeps 150 ps at SS in the
       base revision.
     - stall reserve check of the placed slice (``make check-flow-rtu_slice``, endpoints as in DR-16); the
       ECO trial placement (full pass)
   * - DR-9
     - A slice sized to 52% at synthesis reads 53 to 56% after taps, the tree, repair and scan.
     - serious
     - Slice area = (14,005 um2 of SRAM + 1.15 x synthesized cell area) / 0.52, frozen after the first
       placed run, judged on the routed slice.
     - utilization check on the placed slice (``make ci-flow``), routed slice (full pass)
   * - DR-10
     - A goal of dest_cycles x macs at most 2090 accepted 130 cycles a destination at 16 MACs, and the
       98% ingress bound had no reason.
     - serious
     - (dest_cycles - 1) x macs at most 2047, and ingress_pct at least 100.
     - locked goals on ``test=workload``'s figures
   * - DR-11
     - With ``test_mode`` and ``scan_en`` held at 1 in the flow, the timer passes no clock through any
       ICG, so shift-mode hold repair skips the gated registers.
     - minor
     - The flow's SDC leaves both free. The sign-off shift SDCs hold ``scan_en`` at its port and
       ``test_mode`` only on the root mux and the slices' pins, so every gate passes ``scan_clk``.
     - the flow SDCs (``constraints/``); ``make mode-sdc-test`` and its failing cases; hold slack in
       ``shift`` at SS and FF in the whole sign-off runs of ``rtu_slice`` (13:59 on 2026-12-27) and
       ``rtu_slice-eco`` (15:38), both with ``--record``; not yet timed at the top (``signoff/pending``)
   * - DR-12
     - Every feature and weight at -128 gives 2^20 per slice and 2^23 in all, one past a 24-bit signed
       range.
     - minor
     - A 25-bit reduction tree.
     - bench run ``test=extreme``
   * - DR-13
     - The SRAM's signal pin count was given as 515; its LEF has 521.
     - minor
     - Corrected in the plan.
     - none needed
   * - DR-14
     - Found while the slice was built, after the review. Edges 0, 2, 0 of one type slot and slice, one a
       cycle: the capture register of the type slot holds the run of 0 until its add stage, so the run of
       2 waits and the second merge of entry (0, t) reads after the first one's write. The base slice has
       no lost update, and the ECO as planned (a window compare joining the stall) would fix nothing while
       every merge stalls the input.
     - serious for the ECO
     - Decided after the third review. The capture register is released when its merge issues, and the
       run travels with the merge in run data registers (1,536 flops) to the add, so merges of one type slot
       issue on consecutive cycles and the bank-conflict stall is the base's only hazard stall. With
       ungrouped input the base then loses updates, which the ECO's compare prevents.
     - bench runs ``test=conflicts`` and ``test=one_edge`` on the base; the ungrouped case
       ``eco_lost_update`` in ``tests/cases``, run once on the base (record *Ungrouped runs on the base revision*); the
       pipeline model's base, ungrouped and ECO runs (``make model``)
   * - DR-15
     - Second review. The gather engine resets alone while the ingress FIFO is full behind a waiting slot.
       ``ing_active`` stays high, so the engine either takes eight credits and overruns the FIFO, or waits
       for a rise that never comes. With the FIFO empty no credit ever returns and the link hangs. Open
       destinations keep their slots and sums.
     - serious
     - A new input ``gather_rst_n``, low while the gather engine is in reset, joins ``rst_n`` ahead of the
       reset synchronizers, so either one resets the cluster and holds ``ing_active`` low until both are
       high and the reset pipeline has cleared. We chose a full reset over a traffic-only one, because the
       configuration comes in band from the same engine and the slice keeps one reset.
     - bench run ``test=reset`` (gather reset alone, with the FIFO full and empty, together with
       ``rst_n``); link model (``link_gather_reset`` fails without it)
   * - DR-16
     - Second review. With the issue registered, the stall ends at the issue registers' D and enable pins,
       the combining-register enables and their clock gates, none of which the endpoint list named. The
       base could keep 300 ps at ``ce_in`` and 5 ps at an issue register, and the patch would then fail there
       after freeze.
     - serious
     - Every endpoint in the stall's fanout is found by query and held to 150 ps at SS (the plan's ECO
       reserve), on the placed slice in CI and on the routed base database. After the clock tree the
       check found the input FIFO's place clock gates at 103 to 170 ps, because a clock gate is clocked
       about 160 ps before the flops that launch its enable. Their enable now comes from flops only (a
       place also takes a packet that bypasses it), which takes them out of the stall's fanout.
     - ``scripts/check_stall.tcl`` in ``make check-flow-rtu_slice`` (243 endpoints, worst +220.3 ps on the
       placed slice, 22:02 UTC run); routed figure in the full pass
   * - DR-17
     - Second review. A node with no neighbors is sent as a close alone. Its slot is free, so the close was
       dropped with ``ing_error`` and the node store kept a stale value instead of 32 zeros.
     - serious
     - A close of a free slot opens and closes it at once and gives a zero result in close order. A close of
       a closed slot waits and then does the same.
     - bench runs ``test=protocol`` (a close alone, among others and behind a closed slot under either
       tag), ``test=corner`` and ``test=traffic`` (closes alone among other destinations)
   * - DR-18
     - Second review. The bench printed the mean interval with decimals, so at 16 MACs a mean of 128.94
       (60 intervals of 129, four of 128) met the locked goal (dest_cycles - 1) x macs at most 2047.
     - serious
     - The bench rounds the mean up to a whole cycle before it prints ``FIGURE dest_cycles``, and fails when
       that exceeds ceil(2048 / MACS).
     - bench run ``test=workload``; seen to fail on a workload case whose node store takes a result in only
       a fifth of the cycles (mean 171.016, printed 172, BENCH FAIL), a case not kept
   * - DR-19
     - Third review. Comparing the held merge with the issue, read, read data, add and write stages for two
       type slots takes ten 8-bit compares, about 115 to 120 cells, twice the requirements' 60 gates, and
       leaves 30 of the 150 cells for repair.
     - serious for the ECO
     - The write stage is left out, since a merge decided while the other is in the write stage reads after
       that write and sees its valid bit. One comparator a stage, with the capture tag chosen by the stage's
       type slot, is about 70 to 75 cells. The pipeline model then showed that only the read and read data
       stages can hit: two runs of one entry always have another entry's run between them, so the issue
       stage never holds the waiting entry, and an add-stage hit is always a bank conflict too.
     - the ECO's cell count against the base database; the ungrouped case ``eco_window`` on the ECO
       revision at gaps of 0 to 5 cycles; the model's ECO runs with each stage's compare left out
       (``make model``)
   * - DR-20
     - Third review. Grouped one-edge destinations of one type slot in slots 0, 1, 2, 3, each an edge and
       then its close, one packet a cycle. Merges of slots 2 and 3 meet the writes of 0 and 1 and wait a
       cycle each, markers wait behind them, the marker queue fills and the close of slot 4 stalls on
       ``close_room``. The plan counted only bank-conflict stalls.
     - minor
     - The slice specification derives the rate with bank-conflict, marker-queue and transform-queue
       stalls (section "One-edge destinations": closes of the first six destinations at cycles 1, 3, 5, 7,
       15 and 21, then one each ceil(2048 / MACS) cycles).
     - bench run ``test=one_edge``, which checks the spacing that follows at the cluster's ``ing_credit``
   * - DR-21
     - Fourth review. Setup -88.8 ps at SS from ``u_distributor.dispatch_data[48]`` to ``u_column3.dist_data[48]``
       (655 ps of data, launch clock 256 ps later than the capture clock), and port registers 87.2 ps from the
       mean against 46.85 ps. The trunk is minimum-width wire on M4 to M7 from a root 277 um west of the centre, its
       BUFx24 repeaters about 230 um apart take 105 to 149 ps a stage at SS on the extraction, and the branch
       delay chains were balanced on global-route estimates. All four tree attempts kept that structure.
     - serious
     - Clock ports and root mux at the middle of the south edge, and a mirror-symmetric H-tree from there to the
       four column taps on M6 and M7 under a 0.544 um rule with double spacing, in stages of about 50 ps. The
       trunk is routed, fixed and extracted before the leaves are balanced.
     - sign-off's clocks and slack checks on the routed top (``make signoff-top``); tap arrivals at SS and FF on
       the extracted trunk in the clock stage's report (``clock_taps.rpt``)
   * - DR-22
     - Fourth review. The flow times the top on the platform's layer figures (M7 12.5 ohm/um, 0.147 fF/um), while
       minimum-width M7 over a slice extracts at about 18.9 ohm/um and 0.33 fF/um. Tree balance, slew repair and
       the ECO stage's repair are tuned on estimates that the extraction then misses.
     - serious
     - A per-layer correlation of R and C on the routed top's long nets against the sign-off extraction,
       committed with its generator and read by the top's placement, tree, repair and ECO stages.
     - the wire correlation table and its estimate check (``scripts/wire_correlation.tcl``,
       ``scripts/wire_estimate_check.tcl``), estimate against extraction within about 10% for every trunk stage
       and the 20 worst slew nets, and their record *Top wire RC correlation*
   * - DR-23
     - Fourth review. 72 pins over the 320 ps slew limit at SS (505.5 ps at ``wire26664/A``) on the north row's
       bus nets over the south row. A minimum-width M7 wire's own slew is about 0.9 RC, about 260 ps at 215 um
       and 320 ps at 240 um, so no driver saves a net with any detour. The wide rule added in an incremental
       route stopped on ``GRT-0228``.
     - serious
     - Each over-row segment runs straight on M7 between end cells aligned in x at the two slice edges, with the
       wide rule on the longer segments from the first global route. Column 2's 389 nets at a 0.232 um pitch
       take about 90 um of the roughly 194 um that the straps leave over a slice.
     - sign-off's electrical check on the routed top; over-row segment lengths and layers of the worst nets in
       the record *Top: north row buses over the south row*
   * - DR-24
     - Fourth review. Advancing the slices' clock pins by the tree's own delay (about 370 ps at SS) leaves about
       18 ps of hold into the column registers at SS, because the view's outputs change 388 ps after its clk pin, and
       about -30 ps after 8 ps of uncertainty and derate. The lockup latches between slices fail alike in
       ``shift``. Top buffers scale by about 0.48 from SS to FF and the slice's tree by about 0.64, so an advance
       balanced at SS is 44 to 55 ps off at FF.
     - serious
     - The advance is the view's boundary latency (about 272 ps at SS), one structure alike in every column, set
       at SS and checked against the FF hold window (about 115 to 190 ps).
     - sign-off's hold check at SS and FF in ``func`` and ``shift`` on every slice output into its column register
   * - DR-25
     - Fourth review. The extraction-based balance of the 22:56 ECO-stage run (2026-12-25) lined the slices' pins
       up within 41.1 ps, yet the strip leaves of columns 0 and 1 arrived 47 to 116 ps later than estimated and
       the chain stages that drive leaf roots took 54 to 84 ps against 34 to 44 ps. ``ing_data[178]`` then failed
       FF hold by 60.6 ps with its register 140 ps after the mean. Below the taps the columns differ (the ingress
       in column 0's part of the strip, most of the reducer's join flops in columns 2 and 3, the north-row groups
       in the middle channel).
     - serious
     - The trunk, the advance structures and the leaf-root nets are routed, fixed and extracted together, and the
       final tap and advance pass is judged on re-routed, re-extracted clock nets. Slow leaves are read for their
       cause (``clkbuf_leaf_19_u_distributor.next_clk`` takes 178 ps at FF for 15 sinks and 17 fF).
     - port registers against the mean at SS, TT and FF (sign-off's clocks check) and each column's register
       spread on the extracted clock (the clock stage's ``clock_latency.rpt``)
   * - DR-26
     - Fourth review. The hand-off SDCs source a procedure from the sign-off command's install to place the port
       budgets against the mean clock arrival. A chip team that reads the hand-off without that install cannot
       read them.
     - serious
     - The hand-off SDCs carry the budgets as plain delays, with each corner's mean arrival written in by their
       generator.
     - the hand-off's SDC read test (``make handoff-sdc-test``), which reads each hand-off SDC in a plain OpenSTA
       session with no other file sourced
   * - DR-27
     - Fourth review. The release run of 1.0 reused the build cache, so no stage from synthesis on was run from
       committed files alone.
     - serious
     - The release run starts from an empty build folder and records each step's time.
     - the release run's record (record *Release sign-off, 2026-12-26*), a release run from an empty build folder
       with each step's time
