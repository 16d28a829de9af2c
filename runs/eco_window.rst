ECO window compare: patch, bench and layout on the routed slice
===============================================================

Times are UTC on 2026-12-24. The base is the revised merge pipeline of the work tree (capture register released
at issue, registered issue decision). OpenROAD runs up to 11:29 used ``openroad -threads 2``, those from
14:39 on ``-threads 4`` and those from 19:13 on ``-threads 6``.

Which stages to compare
-----------------------

The plan names the issue, read, read data and add stages. Working the cases through the revised pipeline, only
two of them can ever hit:

* add stage: the same entry is on the same bank, so the bank check on the add stage already holds the merge.
  The compare there is implied by the bank check and could not change a decision.
* issue stage: a merge in the issue stage next cycle was picked this cycle, so its capture register holds
  either nothing or a run captured at this edge, which is another entry, because consecutive runs of a type slot
  differ and a run of the same entry after its close needs a reused slot.

The patch therefore compares the read and read data stages only, one comparator each with the capture entry of
the stage's type slot. The ECO's bench catches the loss of either compare (faults ``no_read_compare`` and
``no_data_compare``, below).

No flop is added. The hit joins ``ready_next``, which the base already registers in ``merge_ready`` and
``capture_free``, so the requirements' two flops have nothing to hold.

Bench cases
-----------

The first ungrouped cases of the work tree (03:22, Verilator on the RTL) passed on the base. Their third run of
entry 0 was ended by a close that waited for ``close_room`` behind a full transform queue, so it was captured long
after the window had passed:

    P 2121 load 01 run0 2 pend 01 cap0 0 ready 01 free 11 | iss 0 21.0 rd 1 21.0 dt 0 18.0
    P 2289 load 01 run0 0 pend 00 cap0 2 ready 00 free 11 | iss 0 19.0 rd 0 18.1 dt 0 18.0

The cases now in ``tests/cases`` capture the runs one a cycle from an idle slice, and they fail on the base. The
ECO's own case ``eco_rate`` (written by ``eco/eco_cases.py``) ends every run with an edge of the other
destination, so the window is hit for every merge after the first two.

.. list-table::
   :header-rows: 1

   * - run (signoff, ``rtu_slice-eco``)
     - time
     - result
   * - ``--only lock,design,bench``
     - 04:48
     - PASS, 15 of 15 bench items (12 runs)
   * - ``--only faults``
     - 05:09
     - PASS: ``base_scheduler``, ``no_read_compare`` and ``no_data_compare`` each caught by ``eco_window``
       (destination 0 output 0: -8, expected -19)
   * - ``--only bench,mutants``
     - 04:18
     - PASS, 30 of 30 and 20 of 20 caught. Mutant 1 (``read_merge`` inverted in ``data_hit``) is in the compare
       and was caught by ``eco_rate``
   * - ``--only coverage``
     - 05:11
     - PASS, 3 of 3 items
   * - ``shama_rtu-eco --only lock,design,bench``
     - 04:49
     - PASS, 16 of 16 bench items

``eco_rate`` on the base RTL fails on its credits (four every eight cycles, the base's bank-conflict rate for this traffic) and on
its sums. On the ECO RTL its credits come back in cycles 0 to 11 and then in pairs six cycles apart, as the stall
rate derivation gives.

Gate-level check before layout
------------------------------

The 63 cells of ``eco/window_gates.tcl`` were added to the placed scan database (build/backend/scan.odb of 03:26)
and the netlist was simulated at gate level with the RTL top (Verilator, cells from the TT Liberty). eco_rate,
eco_window, eco_lost_update, traffic, corner, one_edge and conflicts passed (04:18). This is not a kept test, and
sign-off's gatesim and equiv on the final netlist are the checks of record.

Timing of the compare
---------------------

On the same placed database with placement parasitics and ideal clocks, the first gate version put the hit
eleven gates in front of ``capture_free[1]``. The base's next states are gated in the patch rather than rebuilt,
and the first version formed the type-slot-0 hit's effect on type slot 1 after the hit. Forming the terms without
the hit first leaves the hit two gates from every D pin. LVT cells took the rest:

.. list-table::
   :header-rows: 1

   * - version (placed, SS, ideal clocks)
     - ``merge_ready[0]``
     - ``merge_ready[1]``
     - ``capture_free[0]``
     - ``capture_free[1]``
   * - RVT, hit before the slot 1 terms
     - +182.7
     - +181.4
     - +134.0
     - +59.3
   * - RVT, hit two gates from the D pins
     - +174.4
     - +183.9
     - +168.7
     - +149.1
   * - LVT, hit two gates from the D pins
     - +276.2
     - +293.6
     - +256.7
     - +241.8


The worst path starts at ``close_room``, passes the input stall into ``capture_load`` (279 ps) and then the
entry mux, the stage mux, XOR, OR4 and NOR3 of the compare.

Layout stage
------------

The stage ran on the base's final database of 05:50 (build/rtu_slice/6_final.odb, the revised pipeline with the
scan chains restitched by leaf). Patch, legalization and global route took about two minutes in every run below:

    window gates: 63 cells added
    max displacement            1.4 u
    ECO: 63 cells added, 0 base cells moved, 116 nets routed again

The first three runs (04:35 on the 04:33 base, then 05:54 and 06:13 on the 05:50 base) used an incremental global
route and a detailed route of the whole slice, as the base's repair stage does. The detailed router takes up every
net again, and at 30% of its first pass it held 24 GB. Each time the kernel stopped it for memory, because the
base's own detailed route or a whole sign-off run was using 15 to 25 GB beside it:

    Out of memory: Killed process 13824 (openroad.bin) total-vm:24989448kB, anon-rss:24693048kB

Fix: every net that the patch does not touch is held for the route as special wiring, which both routers take as
fixed, and gets its own wire back afterwards. Four further problems came out of that, one a run:

.. list-table::
   :header-rows: 1

   * - run
     - tool's message
     - cause and fix
   * - 06:37
     - ``[ERROR DRT-0218] Guide is not connected to design for net _00_``
     - the base database keeps its global-route guides, and the router reads them for special nets too. The
       held nets' guides are cleared.
   * - 06:39
     - 3 shorts left after 64 iterations (``head_entry[1]``, ``head_entry[2]`` against new wires), then
       ``[ERROR DRT-0300] Preferred access point is not found``
     - held nets beside the new cells' pins block them. Every net with a shape within 1.5 um of a cell of a
       rerouted net is routed again too (1,624 nets), a net near a violation left after 20 iterations is
       released, and the route is repeated, twice at most.
   * - 08:21
     - ``Signal 11 received`` in ``odb::dbITerm::setAccessPoint`` from ``drt::io::Writer::updateDbAccessPoints``
     - the held nets' pins kept the base's access points. A ``pin_access`` before the hold with
       ``detailed_route -no_pin_access`` (08:49) ran at 25 GB with 2,604 violations after the first pass and was
       stopped. The held nets' preferred access points are cleared instead.
   * - 10:03, 10:32
     - ``56296 nets are unrouted after the ECO``
     - the router drops the wire of every special net when it writes its result. The held wire is detached for
       the route and attached again after it.

Held, the route needs about 14 GB and 20 minutes, and its first pass leaves 1,272 violations, 71 after the
first repair pass, 39 after the second and none after the third.

Cell names and the report stop
------------------------------

The 11:29 run routed clean and then stopped in its path report, after the final database, DEF, netlist and
SPEF had been written:

    slow: setup WNS 44.4 TNS 0.0, hold WNS 17.3 TNS 0.0 ps
    fast: setup WNS 215.5 TNS 0.0, hold WNS 1.5 TNS 0.0 ps
    Error: layout.tcl, 311 STA-0511

Its SPEF also gave a thousand warnings of this kind before the message limit:

    [WARNING STA-1648] build/eco_patch/rtu_slice/6_final.spef line 3922013, instance eco_window/data_hit:Y not found.

The new cells were named ``eco_window/NAME``, and the SPEF reader splits such a name at the divider and looks
for an instance ``data_hit`` inside an instance ``eco_window``, so the patch's parasitics were dropped. The
cells and nets are now named ``eco_window_NAME``. The 14:39 run gave the same figures with no STA-1648 warning,
and stopped again with STA-0511 at the same line, and make deleted its database as a failed target. A scratch
session on the base database then showed that ``report_checks -through [get_pins ...]`` runs alone and stops
with STA-0511 only inside ``tee``. The path report now goes to its file by redirection, and the 15:00 run
(``make eco-slice``, 15:18) ran to its end.

Final database
--------------

The 15:00 run (``make eco-slice`` with ``ECO_THREADS=4``, finished 15:18) was the ECO slice of record until the whole route below. Its log:

    window gates: 63 cells added
    ECO: 63 cells added, 0 base cells moved, 116 nets routed again
    ECO: 56296 nets held, 1624 neighbours routed again
    router violations: 0
    antenna violations: 0
    slow: setup WNS 44.4 TNS 0.0, hold WNS 17.3 TNS 0.0 ps
    fast: setup WNS 215.5 TNS 0.0, hold WNS 1.5 TNS 0.0 ps

The detailed route left 1,684 violations after its first pass, then 142, 57, 3, 3 and none, in 14 min 41 s at
a peak of 16.0 GB. The worst setup path through the patch starts at ``head_capture[0]`` and ends at
``capture_free[1]`` with +185.8 ps at SS, and the worst hold path through it ends at ``capture_free[0]`` with
+47.6 ps at FF (``reports/eco_paths.rpt``). The GDS (``make eco-gds``, 15:19) and the views (``make
eco-views``, 15:19 to 15:22, one session a corner from the SDC without port drivers) follow from that database.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - 15:22 ``make eco-count``
     - ``CHECK ECO cells: 63 added, 0 moved, 0 resized (63 of 150), 0 removed; 0 new flops; 9 macros and 1716
       clock tree cells, 0 changed``
   * - 15:22 ``make eco-count-test``
     - a copy with 90 inverters, a new flop on a new clock net, a moved macro and a moved clock buffer gives
       ``154 added, 2 moved`` and all four findings, so the count fails as it should
   * - 15:24 ``make eco-stall``
     - ``CHECK stall endpoints: 770 (72 SRAM pins), worst 190.1 ps, 0 below 150 ps`` (base +191.2 ps,
       05:56 ``make stall-final``)
   * - 15:45 ``make eco-scan-sim``
     - ``SHIFT PASS 8 chains in 3344 cycles``, chains of 1,605 to 1,612 flops as in the base
   * - 15:48 ``make eco-ungrouped``, base RTL
     - ``eco_lost_update`` and ``eco_window`` lose an update (result 0, destination 0), as expected
   * - 15:49, ECO RTL
     - both pass
   * - 15:53 to 16:18, ECO final netlist in all eight slices
     - both pass (Verilator, cells modelled by Yosys from the TT Liberty, run with one job in 25 minutes)
   * - 16:22, base RTL held to the ECO's expectation
     - ``UNGROUPED FAIL on rtl: 0 of 2 runs pass as expected``, so the check fails on a bad input

The target's own gate-level run was stopped at 15:53 to stay within four threads beside a second layout run,
and was started again outside make with ``--jobs 1`` on the same database.

Corner spacing beside the held wiring
-------------------------------------

The whole sign-off run of 15:25 failed two checks. ``frozen`` failed on its own configuration
(``frozen.except names that match no change: FILLER_*``), so the exception was removed. ``drc`` failed on two
rules that stock blocks never break, in the 97 of 484 windows that the deck ran on:

    fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (50.54, 104.93) in rtu_slice, ...
    fail rule/M3.S.6: 21 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (75.02, 122.33) in rtu_slice, ...

The ``routing`` check, which reads the whole die with the router's own rules, found the same fault
(figures of the 16:22 run below): 43 corner spacing markers on M2, 45 on M3, one each on M4 and M5, nine
end-of-line keep-out markers on M2 and M3 and one end-of-line spacing marker on M3, for example

    fail rules/Corner_Spacing/M2: 43 in .../routing/violations.txt: net12840 and u_aggregator/_12954_ at 122.090 132.939 um, ...

The base slice has none of these. At every marker of the deck one net was routed again in the ECO
and its neighbour was held, for example ``u_scheduler/_2322_`` (new wire) beside ``u_scheduler/_1764_``
(held) at (79.41, 57.88). The detailed router keeps corner spacing between the wires that it routes, but not
from special wiring, which is how the held nets reach it. A search of the final database for a new M2 or M3
box diagonally within 30 nm of a held one found 254 pairs over the whole die, and 26 of the 28 markers lie on
one of them. The search needs 30 nm because the deck also flagged pairs that are 23 and 27 nm apart in the
database's boxes.

We tried a second route round in the same layout session, which released the 272 held nets at such pairs and
held every other wire. Its global route gave guides that miss the pins of the released nets, and the detailed
router stopped:

    [ERROR DRT-0218] Guide is not connected to design for net net12840

That version of the stage is not kept, and the database of record stays the one of 15:18. A second round in a
session of its own, where the global route starts afresh, would route the released nets beside held wiring
again and meet the same limit at their new wires. The lasting fix is a detailed route that sees every wire
as a routed net, which is a route of the whole slice with about 25 GB free beside the other runs. Neither was
done, so ``drc`` stays failed with the figures above.

Sign-off of the held route
--------------------------

``signoff validate signoff/rtu_slice-eco.toml`` passed before each run. The second whole run
(``signoff run signoff/rtu_slice-eco.toml --out build/eco_patch/so_slice_whole``, 16:22 to 16:48, on the
database of 15:18 and the GDS of 15:19) ended::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rtu_slice-eco: run once with --record, and commit it
    figures: ... setup_slack_ns=0.044406 hold_slack_ns=0.001547 timed_endpoints=56502 exceptions=4 excepted_endpoints=0 eco_cells=63
    SIGNOFF FAIL rtu_slice-eco (not signed off): 28 passed; failed: routing, drc, record; not applicable: antenna, rebuilt, levels

Every other check passed, among them bench (15 of 15), gatesim (24 of 24), equiv, rtl, frozen (63 cells
added, none moved, resized or removed, 1,260 nets routed again), slack (36 of 36), electrical, ir
(0.76%), lvs and faults (3 of 3). ``record`` can pass only after a run with ``--record``, which we made no
run with, because the run did not pass.

.. list-table:: Base slice against the ECO slice
   :header-rows: 1

   * - figure
     - base (06:29 whole run)
     - ECO (16:22 whole run)
   * - setup slack at SS
     - +48.6 ps
     - +44.4 ps
   * - hold slack at SS
     - +16.9 ps
     - +17.3 ps
   * - setup slack at FF
     - +213.9 ps
     - +215.4 ps
   * - hold slack at FF
     - +0.9 ps
     - +1.5 ps
   * - placed cells
     - 56,624
     - 56,687 (63 added, 0 moved)
   * - cell area
     - 9,027.9 um2
     - 9,035.9 um2
   * - ``eco_lost_update`` and ``eco_window``
     - both lose the update of destination 0 (base RTL, 15:48)
     - both pass on the ECO RTL (15:49) and its final netlist (16:18)
   * - router rule markers (``routing``), kit rules beyond a stock block's (``drc``)
     - 0, none
     - 100, 28 in 97 of 484 windows
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (routing, drc, record)

Whole-slice route
-----------------

The held wiring could not be mended within a held route, so the stage now routes the whole slice. The
patch and its legalization are unchanged (63 cells, no base cell moved). An incremental global route gives
new guides to the 116 nets that gained or lost a pin, every other net keeps its guide from the base's
route, and every signal wire is destroyed, clock nets included. The detailed router then routes the whole
slice along the guides. The run (``make eco-slice ECO_THREADS=6``, 19:13 to 20:19, with 44 GB free at its
start) printed::

    window gates: 63 cells added
    ECO: 63 cells added, 0 base cells moved, 116 nets with new guides, 57920 wires destroyed
    router violations: 0
    antenna violations: 0
    slow: setup WNS 50.5 TNS 0.0, hold WNS 19.4 TNS 0.0 ps
    fast: setup WNS 213.5 TNS 0.0, hold WNS -0.2 TNS -0.2 ps

The incremental global route has only the 116 nets in its grid in this session, because the base's routes
are read as guides and not as global-route demand, so its table (0 overflow, 0.05% used) says only that
those nets fit. The stage checks that every net with two pins or more has a guide. The detailed route
took 55 min 41 s at a peak of 27.0 GB, with 15,677 violations after its first pass, then 1,698, 831, 29,
9, 9 and none. DRT-1231 did not occur.

Hold at FF missed by 0.2 ps at one endpoint, a scan connection with no gate between the flops::

    u_aggregator/g_half[1].run0_capture[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  233.5  233.3   -0.2 (VIOLATED)

It was launched by ``u_transform/u_array/product[9]``, whose QN drives the SI pin directly. A hold buffer
would need another detailed route of the slice, about 12 minutes even for one net. The new hold stage
(``eco/hold.tcl``, run by ``make eco-slice`` after the route, 20:30 to 20:34) swaps the cell that drives a
missing endpoint to its next slower threshold, which keeps footprint and pins, and undoes a swap that
takes setup below zero. It swapped that flop from ``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R``, placed
the fill again and wrote the final database::

    swapped: u_transform/u_array/product[9]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_aggregator/g_half[1].run0_capture[24]$_DFF_P_/SI
    hold: 1 cells swapped
    fast: setup WNS 213.5 TNS 0.0, hold WNS 5.1 TNS 0.0 ps

The hold stage was added after the route had run, so the route's database, DEF, netlist, SPEF and key were
moved from ``build/eco_patch/rtu_slice`` to ``build/eco_patch/route``, where the stage now writes
them. The key's hash was unchanged (``eco/layout.tcl`` was not edited after 19:13), so make did not route
again, and the 20:30 make ran the hold stage only.

The GDS and the three views followed (``make eco-gds eco-views``, 20:34 to 20:38). Our own checks on the
new database:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - 20:38 ``make eco-count``
     - ``CHECK ECO cells: 63 added, 0 moved, 1 resized (64 of 150), 0 removed; 0 new flops; 9 macros and 1716
       clock tree cells, 0 changed``
   * - 20:39 ``make eco-count-test``
     - ``eco-count-test: fails as expected``
   * - 20:39 ``make eco-stall``
     - ``CHECK stall endpoints: 770 (72 SRAM pins), worst 190.8 ps, 0 below 150 ps``
   * - 21:11 to 21:14 ``make eco-scan-sim``
     - ``SHIFT PASS 8 chains in 3344 cycles``, chains of 1,605 to 1,612 flops
   * - 21:16 ``make eco-ungrouped``, base RTL
     - ``UNGROUPED PASS on rtl: 2 of 2 runs fail as expected``
   * - 21:16 ``make eco-ungrouped``, ECO RTL
     - ``UNGROUPED PASS on build/eco_patch/rtl: 2 of 2 runs pass as expected``
   * - 21:24 to 21:33, ECO final netlist in all eight slices
     - ``2 of 2 runs pass as expected, 533 s`` (six jobs)

Sign-off of the whole route
---------------------------

``signoff run signoff/rtu_slice-eco.toml --out build/eco_patch/so_slice_whole`` ran from 20:41 to 21:10 on
the database of 20:34 and the GDS of 20:38. It ran with the command's default core count, which is every
core of the machine, because ``-j 6`` was left out. It ended::

    FAIL  drc          3 of 4 items passed, 979 s
            fail pending/*: nothing fails under the pending row rtu_slice-eco:drc: remove the row
    FAIL  routing      6 of 7 items passed, 1029 s
            fail pending/*: nothing fails under the pending row rtu_slice-eco:routing: remove the row
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.050458 hold_slack_ns=0.005108 timed_endpoints=56502 exceptions=4 excepted_endpoints=0 eco_cells=64
    SIGNOFF FAIL rtu_slice-eco (not signed off): 28 passed; failed: routing, drc; open: record; not applicable: antenna, rebuilt, levels

Every item that judges the layout passed. ``routing`` found 0 rule violations, 0 shorts and 0 of 58,036
signal nets open, and ``drc`` 0 markers beyond a stock block's in the 97 of 484 windows that the deck ran on.
Both fail only on their rows in the open list, which nothing fails under now and which must go. The other
checks passed as at 16:22, among them bench (15 of 15), gatesim (24 of 24), equiv, rtl, frozen (63 added,
1 resized, none moved or removed, 24,386 nets with new wiring), slack (36 of 36), electrical, ir (0.76% on
VDD, 0.72% on VSS), lvs and faults (3 of 3). No run with ``--record`` was made, because the verdict was not
a pass.

.. list-table:: Held route against whole route
   :header-rows: 1

   * - figure
     - base (06:29 whole run)
     - ECO, held route (16:22 whole run)
     - ECO, whole route (20:41 whole run)
   * - setup and hold slack at SS
     - +48.6 ps, +16.9 ps
     - +44.4 ps, +17.3 ps
     - +50.5 ps, +19.4 ps
   * - setup and hold slack at FF
     - +213.9 ps, +0.9 ps
     - +215.4 ps, +1.5 ps
     - +213.8 ps, +5.1 ps (-0.2 ps before the hold stage, 20:19)
   * - cells added, moved, resized
     - not applicable
     - 63, 0, 0
     - 63, 0, 1
   * - router rule markers (``routing``)
     - 0
     - 100
     - 0
   * - kit rules beyond a stock block's (``drc``, 97 of 484 windows)
     - none
     - 28 (M2.S.6 7, M3.S.6 21)
     - none
   * - detailed route
     - 49 min 46 s at 8 threads, 26.7 GB
     - 14 min 41 s at 4 threads, 16.0 GB
     - 55 min 41 s at 6 threads, 27.0 GB
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (routing, drc, record)
     - SIGNOFF FAIL (only the stale open rows of routing and drc), record open

Not run or not checked
----------------------

* The top's ECO revision (``shama_rtu-eco``) was not run, because the base top is not routed. Its
  configuration validates.
* The runs with ``--record`` came after this table. With the ``routing`` and ``drc`` rows removed, the run of
  22:05 (``-j 6``) passed all 30 checks and failed only on its own ``record`` row. With that row removed too, the
  run of 22:35 ended ``SIGNOFF PASS rtu_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, record``
  and wrote the ECO's figures to ``runs/signoff.csv`` (setup +50.5 ps at SS, hold +5.1 ps at FF, 64 ECO cells).
* The ``drc`` deck ran on 97 of the 484 windows in the whole run. A second draw
  (``signoff run ... --only drc --seed 7 -j 6``, 21:33 to 21:51) judged another 97 and passed
  (``PASS drc 3 of 3 items passed``), so two draws of 97 windows each are judged (they may overlap) and the rest of the die is not.
* ``make eco`` was not run from a clean build folder as one command. Its steps ran one by one as listed, and
  the synthesis of the patched RTL is the one of 03:59.
