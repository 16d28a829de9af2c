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
     - The flow's SDC leaves both free; only the sign-off mode SDCs hold them.
     - the flow SDCs (``constraints/``); sign-off hold slack in ``shift``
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
