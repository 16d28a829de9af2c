Runs
====

The first table holds the placement runs of 2026-12-23, which stopped at detailed placement, so they have no clock
tree, hold repair, global-route overflow or DRC figures. Their timing is at SS (5% OCV) from placement parasitics
with ideal clocks. Slice timing rests on the typical-only ``fakeram7_64x256`` view, derated by 10%, and top timing on
the placed slice's Liberty views, so every timing figure there is an estimate. Hold is the worst hold slack with
ideal clocks before any hold repair. Area and utilization count cells, taps and macros over the core. Logic cells
leave out taps and macros, and SLVT is their share in SLVT. Stall is the worst setup slack of the bank-conflict stall
endpoints and how many have less than 150 ps. A dash (–) means the run did not reach that stage or did not record
the figure. Later sections list the back-end runs, the sign-off runs and the release run, each with its day.

Times are UTC, on 2026-12-23 in the first table, and each run is named by its time and make target. "Work tree" means
the commit named plus uncommitted changes that a later commit took in.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
     - logic cells
     - SLVT
     - stall (ps)
     - record
   * - 16:54 ``make top``, work tree before a4e5981
     - top
     - placement
     - -745.7
     - -119,311.9
     - –
     - –
     - –
     - 358,613
     - 82.8%
     - 43,897
     - 4.4%
     - –
     - *First placed top*
   * - 17:11 ``make slice``, work tree before a4e5981
     - slice
     - placement
     - +56.5
     - 0
     - –
     - –
     - –
     - 21,018
     - 49.9%
     - 47,204
     - 21.1%
     - 23 of 100 below 150
     - *First placed slice*
   * - 18:06 ``make slice``, work tree after a4e5981
     - slice
     - placement
     - +57.5
     - 0
     - –
     - –
     - –
     - 20,839
     - 50%
     - –
     - –
     - +250.5, 0 of 118
     - *First placed slice*
   * - 18:13 ``make slice``, work tree after a4e5981
     - slice
     - placement
     - +106.4
     - 0
     - -16.6
     - –
     - –
     - 20,611
     - 49.4%
     - 43,939
     - 19.4%
     - +360.2, 0 of 111
     - –
   * - 18:22 ``make top``, work tree after a4e5981
     - top
     - placement
     - -560.2
     - -2,035.8
     - -4.7
     - –
     - –
     - 354,385
     - 82%
     - –
     - –
     - –
     - *Test controls at the top*
   * - 18:45 ``make ci``, 25fbec2
     - slice
     - synthesis failed
     - –
     - –
     - –
     - –
     - –
     - –
     - –
     - –
     - –
     - –
     - *Synthesis under make ci*
   * - 18:59 ``make ci``, 25fbec2, outline frozen
     - slice
     - placement
     - +125.9
     - 0
     - -16.6
     - –
     - –
     - 20,622
     - 48.9%
     - 44,020
     - 19.3%
     - +354.3, 0 of 111
     - –
   * - 19:09 ``make top``, 25fbec2, test controls bounded
     - top
     - placement
     - -205.6
     - -217.6
     - -4.2
     - –
     - –
     - 357,615
     - 82.5%
     - 32,467
     - 6.9%
     - –
     - *Test controls at the top*
   * - 19:23 ``make slice``, 25fbec2, repair after legalization
     - slice
     - placement
     - +125.9
     - 0
     - -16.6
     - –
     - –
     - 20,622
     - 48.9%
     - 44,020
     - 19.3%
     - +354.3, 0 of 111
     - *Repair after legalization*
   * - 19:33 ``make top``, 25fbec2, repair after legalization
     - top
     - placement
     - -37.7
     - -113.6
     - -4.2
     - –
     - –
     - 357,693
     - 82.5%
     - 32,713
     - 6.9%
     - –
     - *Repair after legalization*
   * - 21:18 ``make slice``, 447fc87 (rebuilt on a new machine, same RTL)
     - slice
     - placement
     - +125.9
     - 0
     - -16.6
     - –
     - –
     - 20,622
     - 48.9%
     - 44,020
     - 19.3%
     - +220.3, 0 of 243 (22:02 ``make check-flow-rtu_slice``)
     - this table
   * - 21:48 ``make top``, work tree of edb2894 (``gather_rst_n``, close of a free slot)
     - top
     - placement
     - +8.3
     - 0
     - -4.3
     - –
     - –
     - 357,704
     - 82.5%
     - 32,651
     - 6.0%
     - –
     - this table

   * - 22:46 ``make slice``, work tree of 4b27125 (FIFO place gates), in a second checkout
     - slice
     - placement
     - +111.9
     - 0
     - -16.7
     - –
     - –
     - 20,620
     - 48.9%
     - 43,978
     - 19.4%
     - +366.3, 0 of 236
     - this table

   * - 01:30 ``make top``, work tree of f35aebf, slices stacked in column pairs, second checkout
     - top
     - placement
     - -83.3
     - -329.0
     - -4.8
     - –
     - –
     - 357,505
     - 82.5%
     - 31,408
     - 6.4%
     - –
     - *Top back end, first scan, clock tree and global route*
   * - 01:39 ``make top``, the same with slices in rows (the committed floorplan), second checkout
     - top
     - placement
     - -16.4
     - -16.4
     - -4.4
     - –
     - –
     - 357,641
     - 83%
     - 31,965
     - 6.2%
     - –
     - *Top back end, first scan, clock tree and global route*

The 21:18 slice run repeats the 19:23 one exactly (same RTL, settings and thread count). Its stall figure comes from
the new check, which takes every endpoint in the stall's fanout (243) where the timing report took 111. The 21:48
top run differs from the 19:33 one by the top's RTL change and by its slice views, which were written again from the
21:18 slice. It has 57 max-slew violations (worst 404 ps against 320 ps, on a wire buffer), counted in a separate
session on the same database; repair after the clock tree is to remove them.

The 22:46 run carries the input FIFO change of DR-16. After its clock tree (22:53) the stall check with propagated
clocks passes, 243 endpoints, worst +214.6 ps at the FIFO's head clock gate, where the tree of 21:59 on the earlier
RTL gave +103.3 ps at a place clock gate.

Both top runs of 01:30 and 01:39 (2026-12-24) used the views of the routed slice of 00:27 and the top's RTL with
``gather_rst_n``. Their worst paths are the reducer's first adder stage, whose operands cross the strip from the
join buffers through about 200 ps of wire buffers. The 01:39 placement passes ``scripts/check_placed.tcl`` (the
routed slice's views have arcs for scan_out) and has 115 max-slew violations, counted in a separate session.

The 18:06 run's utilization is the timing report's rounded figure, since its checks were not run.

Slice back end
--------------

The first scan, clock tree and global route of the slice ran on a copy of the 18:35 placed slice in
``build/backend`` (``make slice-scan``, ``slice-cts``, ``slice-route``, at four threads). The record is
*Slice back end, first scan, clock tree and global route*. Detailed routing has not been run.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS (ps)
     - overflow
     - area (um2), utilization
     - cells
   * - 18:59 ``make slice-scan``
     - scan
     - +33.0 / 0 (ideal clock)
     - -11.7 (ideal clock)
     - –
     - 21,523, 52%
     - 44,199
   * - 19:10 ``make slice-cts``
     - clock tree, hold repair
     - +1.7 / 0
     - FF +9.8, SS +10.0
     - –
     - 22,099, 53%
     - 48,976
   * - 22:53 ``make slice-cts``, on the 22:46 slice, second checkout
     - clock tree, hold repair
     - +5.4 / 0
     - FF +14.7, SS +26.3
     - –
     - –
     - –
   * - 19:32 ``make slice-route``
     - global route
     - +11.9 / 0
     - FF -23.4 / -1,982, SS -0.4 / -0.9
     - 0 on every layer
     - 22,099, 53%
     - 48,976

The second pass of the slice back end (record *Slice back end, hold at global route, detailed route and GDS*) ran on the 22:46 placement of commit
4b27125 at six threads. Times after midnight are on 2026-12-24.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS (ps)
     - overflow
     - DRC (router markers)
     - cells, utilization
   * - 22:39 ``make slice-detail``, scan and tree
     - clock tree, hold repair (15 ps, M4 clock wire)
     - +5.4 / 0
     - FF +14.7, SS +26.3
     - –
     - –
     - 7,727 hold buffers
   * - same run, global route
     - global route, one repair
     - +29.9 / 0
     - FF +5.0, SS +22.6
     - 0 on every layer
     - –
     - –
   * - same run, detailed route
     - detailed route
     - –
     - –
     - –
     - 6 (M4 spacing at abutting SRAMs)
     - –
   * - 00:27 ``make slice-final``, ``slice-gds``, ``slice-views``
     - final database, GDS, views
     - +53.1 / 0 (extracted)
     - FF -13.3 / -34.9, SS +8.9
     - –
     - 6
     - 54,489 cells, 53.4%
   * - 00:33 whole ``signoff run`` of the slice
     - sign-off
     - +53.6 (func SS)
     - FF -13.3 (func and shift)
     - –
     - 6 (routing check), no DRC beyond the stock block's
     - IR 0.77%, 74.3 mW

   * - 01:13 ``make slice-gds slice-views``, floorplan with one row between stacked SRAMs (5660e65, a565923)
     - tree, global route
     - +29.0 / 0 (global route, after one repair)
     - FF +5.1, SS +18.6
     - 0 on every layer, no guide over an SRAM
     - –
     - –
   * - same run, detailed route (44 min) and final (02:17)
     - final database, GDS, views
     - +62.9 / 0 (extracted)
     - FF -8.2 / -8.2 (one endpoint), SS +13.5
     - –
     - 0
     - 22,423 um2 of cells, 53%

The 00:33 run failed on hold at FF, one slew (320.1 ps against 320) and the six markers. Every other check passed,
or failed only on a pending row that the run showed to be stale. With one row between stacked SRAMs (the 01:13
run, whose first tree stopped on the weight SRAM's clock buffer and ran again from the tree at 01:25), detailed
routing ended with no marker. The final database of 02:17 misses hold at FF on one endpoint by 8.2 ps and has one
slew of 322.4 ps against 320 (a scan input of an aggregator capture register). On it the stall check gives
+228.9 ps over 243 endpoints, the scan shift simulation passes on all eight chains, and the ECO trial fits
(58 cells, no base cell moved, stall +213.0 ps with their loads).

The whole ``signoff run`` of 02:21 on that database (``build/signoff/rtu_slice``) passed every check but slack (hold
at FF -8.2 ps on one endpoint, setup +65.4 ps), electrical (the slew above) and record (no runs/signoff.csv row),
and failed routing only on the pending row for the markers, which has since been removed. IR drop 0.77%, 74.3 mW,
53.2% utilization, 53,233 placed cells.

Revised merge pipeline
----------------------

The slice with the revised merge pipeline of DR-14 (record *Slice with the revised merge pipeline*) ran in ``/work/main`` at eight
threads, on the outline derived again by the area rule (die 210.82 x 211.68 um).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS at SS (ps)
     - hold WNS (ps)
     - overflow
     - DRC (router markers)
     - area, utilization
   * - 03:16 ``make slice``, 33869ac
     - placement
     - +108.5 / 0
     - -16.9 (ideal clock, before repair)
     - –
     - –
     - 47,483 cells, 49.5%, SLVT 16.7%, stall +281.9 over 758 endpoints
   * - 03:25 ``make slice-gds slice-views``, 33869ac
     - final database, GDS, views (04:36)
     - +21.2 / 0 (extracted)
     - FF +2.2, SS +19.3
     - 0 on every layer
     - 0
     - 23,231 um2, 54%; one slew of 331.6 ps on a scan input
   * - 04:48 ``make slice-gds slice-views``, b7216af (chains stitched by leaf, slew margin)
     - final database, GDS, views (05:52)
     - +48.6 / 0 (extracted)
     - FF +0.9, SS +16.9
     - 0 on every layer
     - 0
     - 23,145 um2, 54%, SLVT 15.1%, no slew miss
   * - 05:58 whole ``signoff run`` of the slice, on the 05:52 database
     - sign-off
     - +48.6 (func SS)
     - FF +0.9
     - –
     - no DRC beyond the stock block's, LVS clean
     - IR passes, 74.2 mW

The top was placed once on the views of the 05:52 slice (07:00 ``make top``, 6 threads, the committed top scripts):
946.08 x 473.04 um (aspect 2.000), setup +33.7 ps at SS and hold -4.4 ps with ideal clocks, 363,148 um2 of cells
and macros (82%), 32,008 logic cells, SLVT 6.2%, and ``make check-flow-shama_rtu`` passes.

The 04:36 database was also judged by ``signoff run --only corners,parasitics,slack,clocks,electrical,power,ir``
(04:50): slack passed with hold +2.2 ps at FF, and electrical failed on the one slew. The 05:58 whole run passed
every check and failed only on the two pending rows (slack, electrical) that it showed to be stale, and on the
missing record; the rows were removed and the run repeated with ``--record`` (06:29, the same database), which
ended ``SIGNOFF PASS rtu_slice: 27 passed`` and wrote ``runs/signoff.csv``.

Top back end on the signed-off slice
------------------------------------

Eight threads in ``/work/main`` unless named. The top was placed again at 14:15 (``make top``, the same scripts
and result as 07:00 with the SDC of e4dd24d) and its scan and tree built at 14:46 (``make top-cts``, record
*Top clock tree: a trunk of its own*). That global route did not pass. From 19:05 the slot table is seeded in slot order before
global placement, and the global route ends with no overflow (record *Top global route*).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS at SS (ps)
     - hold FF / SS (ps)
     - overflow
     - hold buffers
   * - 14:15 ``make top``
     - placement
     - +33.7 / 0
     - –
     - –
     - –
   * - 14:46 ``make top-cts``
     - tree and repair
     - -208.6 / -3,056.9
     - +12.7 / +13.4
     - –
     - 12,445
   * - 15:05 ``make top-route``
     - global route, stopped after 48 min of overflow rounds
     - –
     - –
     - not reported
     - 1,799 removed from the input ports
   * - 16:04 short route (two rounds, four threads)
     - global route
     - –
     - –
     - 37,571
     - –
   * - 16:43 tree on a placement at density 0.35 (own folder, six threads) and its short route
     - tree and repair, global route
     - -195.1 / -7,897.6
     - +13.4 / +15.0
     - 38,183
     - 14,169
   * - 19:05 placement, slot table seeded (``make top-cts`` of e552bfc)
     - placement, scan
     - –
     - –
     - 1,875 (two-round short route, no tree)
     - –
   * - 19:58 ``make top-cts``, 3988338
     - tree and repair
     - -78.9 / -1,008.0
     - +10.9 / +9.7
     - –
     - 5,809 hold cells
   * - 21:22 ``make top-route``, 702c3b0
     - global route, stopped in hold repair after 50 min
     - -120.4 / -6,004.4 (before repair)
     - -161.9 / -243.0 (before repair)
     - 0 on every layer
     - 837 removed from the input ports
   * - 22:09 ``make top-route``, 8a5e12f
     - global route and two repair rounds; stopped at 22:54 on 1,957 guides in gcells that straddle a slice's edge
     - -82.7 / -1,331.1 (after repair)
     - -40.3 / -63.5 (after repair)
     - 0 on every layer
     - 1,206 more (1,143 and 63 in two rounds)
   * - 2026-12-25 00:49 ``make top-cts`` (rerun on a comment change), then 01:08 ``make top-route``, 91ed354
     - tree unchanged (spread 192.3 / 133.5 ps); trunk on M4 to M7, slew repair margin 20%, one far chain sink moved;
       routed database written at 01:50 (record *Top global route*, section Route stage of 01:08 on 2026-12-25)
     - -93.4 / -833.5 (after repair)
     - -14.6 / -7.8 (after repair)
     - 0 on every layer; no guide in a slice's obstruction
     - 111 (47 and 64 in two rounds)
   * - 2026-12-25 01:52 ``make top-detail``, 91ed354
     - detailed route, 1 h 22 min, 0 violations, 0 antenna violations (record *Top detailed route, ECO and final database*, section Detailed route)
     - -108.1 / -3,040.4 (extracted, 03:24)
     - -52.5 / -42.6 (extracted)
     - –
     - –
   * - 2026-12-25 07:20 ``make top-detail``, work tree of ca3a0e8
     - rows below the slices cut; tree unchanged (spread 233.0 / 141.1 ps); route stage with M3 and M5 blocked in the
       gaps beside the slices stopped after 52 min in its first overflow rounds (record *Top closure, 2026-12-25*, section Routing the new placement)
     - -157.6 / -4,494.9 (end of tree stage)
     - -9.0 / +15.0 (end of tree stage)
     - not cleared
     - –
   * - 2026-12-25 09:22 ``make top-detail``, 2be44b5 (chain A)
     - route reserve M2 0.20, M4 0.10; routed database at 10:10, detailed route 0 violations at 11:50
     - -38.9 / -161.7 (after repair); -103.2 / -11,291.5 (extracted, 11:52 ``make top-gds``)
     - -37.1 / +4.1 (after repair); -48.3 / -40.6 (extracted)
     - 0 on every layer; no guide in a slice's obstruction
     - 18 in the first round; none in the second (RSZ-0064, unable to repair all hold checks within margin, worst at
       u_ingress.input_packet[14] at FF)
   * - 2026-12-25 09:41 chain B (changed tree stage, own folder, six threads), 2be44b5 with flow/top_cts.tcl changed
     - tree and route stage; detailed route stopped in its first pass at 11:20
     - -99.7 / -1,163.5 (after repair)
     - -59.3 / -35.7 (after repair)
     - 0 on every layer; no guide in a slice's obstruction
     - 7 and 280 in two rounds
   * - 2026-12-25 14:13 ``make top-gds``, work tree of 61bc235, ECO stage from ecf8f4e at 16:54 (chain C)
     - middle straps, trunk repeaters; detailed route 0 violations at 16:50; ECO stage 863 cells added, 1,128
       resized, 3,601 nets rerouted, 0 violations; final database and GDS at 18:07 (record *Top closure, 2026-12-25*, sections Chain C and Chain C's ECO stage and final database)
     - -19.6 / -80.1 (after repair); -178.9 / -14,339.4 (extracted detailed route); -88.8 / -2,606.3 (final)
     - -4.9 / +15.0 (after repair); -63.8 / -30.9 (extracted); -49.0 / -6.6 (final)
     - 0 on every layer; no guide in a slice's obstruction (0 of 564,476)
     - 6 and 2 in two rounds
   * - 2026-12-25 20:31 to 22:56, ECO stage again on chain C's detailed route of 16:50 (work trees of b2c876a,
       6aa6726, 283387e, 21ee03b, d8aa6c5; eight threads)
     - clock balance on the extraction (slices within 16.6 ps of their mean at SS on its estimates, was 144.4 ps);
       five runs, four stopped in or after the incremental global route, the 22:56 run routed and came out worse
       than chain C's 18:05 database, so the balance was switched off (record *Top closure, 2026-12-25*, section ECO stage with the clock balance)
     - -116.7 / -7,238.3 (after the balance, before repair); 0.0 / 0.0 (after repair, estimates); -100.6 / -4,131.2 (final, 00:20 on 2026-12-26)
     - -32.4 / -17.1 (after the balance); -10.1 / +4.4 (after repair, estimates); -60.6 / -88.8 (final)
     - 0 on every layer; guides of one net pulled out of u_slice0, then 0 of 572,309 inside a slice
     - 411 inserted in the ECO's repair, 103 of them (HB4) removed again for moving more than 3 um
   * - 2026-12-25 15:38 to 16:22 ``signoff run signoff/rtu_slice.toml -j 4 --record`` on the slice's 05:52
       database of 2026-12-24, with the regenerated feed points
     - ``SIGNOFF PASS rtu_slice: 27 passed``, drop 0.708%, ``runs/signoff.csv`` unchanged (record *Top closure,
       2026-12-25*, section Supply nodes of the slices)
     - +48.6 / 0.0
     - +0.9 / –
     - –
     - –
   * - 2026-12-25 18:20 ``signoff run signoff/shama_rtu.toml -j 10`` on chain C's 18:05 database
     - ``SIGNOFF FAIL shama_rtu (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical, record``;
       the ir failure was a stale pending row, since removed (record *Top closure, 2026-12-25*, section Whole run of
       18:20)
     - -88.8, 147 endpoints
     - -49.0 / -6.6
     - –
     - –

ECO revision of the slice
-------------------------

Four threads in ``build/eco_patch`` (record *ECO window compare: patch, bench and layout on the routed slice*): 15:00 ``make eco-slice`` (63 cells added, 0 base
cells moved, 1,260 nets routed again, router clean after five repair passes), 15:19 ``make eco-gds``, 15:21
``make eco-views``, 15:22 ``make eco-count`` (63 of 150) and ``make eco-count-test``, 15:24 ``make eco-stall``
(770 endpoints, worst +190.1 ps), 15:45 ``make eco-scan-sim`` (8 chains of 1,605 to 1,612 flops), 15:48
``make eco-ungrouped``. The whole ``signoff run signoff/rtu_slice-eco.toml`` of 16:22 ended ``SIGNOFF FAIL
rtu_slice-eco: 28 passed; failed: routing, drc, record`` with setup +44.4 ps at SS and hold +1.5 ps at FF.

The route was then made whole (six threads): every signal wire destroyed and the slice detailed-routed on its
guides (19:13 to 20:19 ``make eco-slice``, 55 min, 27.0 GB, no marker), one flop swapped from L to R for a 0.2 ps
hold miss at FF (20:34), then GDS, views, count (63 added, 0 moved, 1 resized), stall (+190.8 ps), scan shift and
ungrouped cases again. The whole run of 20:41 ended ``SIGNOFF FAIL`` only on the routing and drc pending rows,
which the clean route had made stale: setup +50.5 ps at SS, hold +5.1 ps at FF, 0 router markers, no drc finding
in 97 of 484 windows. The rows were removed. The run with ``--record`` of 22:05 failed only on its own record row, and with that row
removed the run of 22:35 ended ``SIGNOFF PASS rtu_slice-eco: 30 passed``.

On 2026-12-25 the feed points of the slices' supplies were generated again (``signoff/rtu_slice.sources.toml``, which
the ECO slice's configuration includes too), so the ECO slice was judged again on its unchanged database of
2026-12-24: ``signoff run signoff/rtu_slice-eco.toml -j 4 --record`` from ``/work/main`` (21:11 to 21:42) ended
``SIGNOFF PASS rtu_slice-eco: 30 passed`` with the lock compared, setup +50.5 ps at SS, hold +5.1 ps at FF, drop
0.708% on VDD and 0.693% on VSS (at most 1%), 64 ECO cells; ``runs/signoff.csv`` came out unchanged. A first run of
20:32 from a work tree outside ``/work`` passed the same 30 checks but could not compare the lock (no lock beside that
work tree), so it does not count.

Release run
-----------

On 2026-12-26 the top's ECO stage was run again without the clock balance (01:58 to 03:20 ``make top-gds`` at
1571314, eight threads) and gave back chain C's final database to the last figure (setup -88.8 ps at SS, hold
-49.0 ps at FF). ``make signoff`` then ran in a clean checkout of 0a34bab from 03:32 to 05:37 and ended ``3 of 19
steps failed``: the top's run (levels failed because the slice's run had not yet written its report, and the listed
misses), the ECO top's run (a fault of the Makefile stopped it before it started) and flat timing (a listed miss).
Both slice runs ended in SIGNOFF PASS. Both top runs were started again at 5884eff at 05:16. Record: *Release
sign-off, 2026-12-26*.

Top, second clock design
------------------------

On 2026-12-26 the top was built again with its second clock design, in a checkout of its own at eight threads
(record *Top clock tree, second design*). Placement, scan and the tree stage ran by make from 13:06 to 13:35, the
clock stage from 13:52 to 15:34 with its trials, the route stage from 15:34 to 16:06 and the detailed route from
16:07 (46 violations after its seventh pass at 18:28, not finished then, and run again from 18:46), the later
stages outside make. Setup and hold are on the data nets' global-route estimate with the clock's
extraction.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS at SS (ps)
     - hold FF / SS (ps)
     - overflow
     - hold buffers
   * - 2026-12-26 13:06 second clock design (work tree of 01a2927 with the flow of 4b148b6)
     - clock stage: 2,290 clock nets routed alone, 0 violations, taps set in two passes on the extraction (registers
       866.1 ps after clk at SS, spread 216.9 ps); route stage 0 overflow, 1,665 cells added in two repair rounds
     - -208.2 / -12,514.7 (before repair); -41.3 / -273.1 (after repair)
     - -30.2 / -78.4 (before repair); +15.0 / +22.8 (after repair)
     - 0 on every layer; no guide in a slice's obstruction (0 of 554,723)
     - not counted
   * - same top, 18:46 detailed route again, then extraction in pieces, ECO stage 21:15, final 22:34 and 23:11
       (outside make, the committed stage scripts)
     - detailed route 0 violations at 21:03 (2 h 22 min); ECO stage 209 cells added, 414 resized, 0 violations;
       final database 54,561 cells; sign-off run of 22:40 without drc: open on slack, clocks and electrical, lvs
       failed on lost patches (fixed, final stage run again at 23:11)
     - -113.4 / -5,583.5 (extracted detailed route); -80.6 / -1,497.9 (final, and sign-off -80.6)
     - -17.0 / -16.7 (extracted); -12.5 / +7.0 (final, and sign-off -12.5 at FF)
     - –
     - 9,611 in the final database (9,446 HB4)
   * - 2026-12-26 18:47 ``make top-clock``, then 21:00 ``make top-route``, work tree of 8ab778a with the new tap
       balance
     - tree stage on the wire table (setup -51.2 ps on estimates); clock stage, registers 851.0 ps after clk at SS,
       spread 155.6 ps; route stage 0 overflow, 267 cells in its second repair round; not detail-routed
     - -137.1 / -8,251.2 (before repair); -46.9 / -238.8 (after repair)
     - -17.8 / -4.4 (before repair); +14.8 / +15.3 (after repair)
     - 0 on every layer; no guide in a slice's obstruction (0 of 506,257)
     - 5,658 in the tree stage
   * - 2026-12-27 00:56 detailed route with the trunk held, then 04:29 ECO stage, work tree of 6cd298e and
       e1b14c1 on the trial's route-stage database (outside make, the committed stage scripts)
     - detailed route 0 violations at 04:20 (3 h 24 min); release found ``clock_trunk_west_out`` rewritten by the
       router, clearance check 24 shorts and 4 gaps on that net (trial final: 480 and 191); ECO stage with a tap
       pass and three clock nets split, 0 router violations and 0 clearance faults at 06:45, stopped by the
       release's shape check (the router rerouted 45.4 um2 of the trunk's own M6), so no final database
     - -122.4 / -6,281.1 (extracted detailed route); +2.6 (ECO estimates)
     - -19.6 at SS, -18.5 at FF (extracted); -4.9 at FF (ECO estimates)
     - 0 on every layer in the ECO's incremental route
     - –

Shift through the clock gates
-----------------------------

On 2026-12-27 the slice was built again from an empty build (12:45 to 13:48 ``make slice-gds`` at b1d2f07, eight
threads), with the release's figures: setup +48.6 ps at SS, hold +0.9 ps at FF. The whole run of 13:59
(``signoff run signoff/rtu_slice.toml -j 6 --record`` at 2b28f93, shift SDC with ``test_mode`` free) ended
``SIGNOFF PASS rtu_slice: 28 passed``, shift hold +16.9 ps at SS and +0.9 ps at FF. The ECO slice was built on it
(13:59 to 15:37, four threads, 64 of 150 cells), and its whole run of 15:38 with ``--record`` at 04cb4fd ended
``SIGNOFF PASS rtu_slice-eco: 30 passed``, shift hold +19.4 ps at SS and +5.1 ps at FF. Runs without
``--record`` from 16:11 at d9c8881 compared the recorded figures and ended ``SIGNOFF PASS rtu_slice: 29 passed``
and ``SIGNOFF PASS rtu_slice-eco: 31 passed``. Record: *Shift timing through the clock gates, 2026-12-27*.

Pictures
--------

``rtu_slice_final.png`` shows the routed slice of 02:17 (cells by unit, drawn from 6_final.def by
``scripts/picture.py``), and ``shama_rtu_final.png`` the routed top of 18:05 on 2026-12-25 (chain C, ``make top-gds``),
drawn the same way from its final database. ``rtu_slice_place.png`` shows the placed slice of the 19:23 run (2026-12-23) and
``shama_rtu_place.png`` the placed top of 19:05 (2026-12-24, slot table seeded at the west end of the strip), with
cells coloured by unit and the macros in grey. They were made by ``make pictures``
(``scripts/write_def.tcl`` and ``scripts/picture.py``) and copied here.

.. image:: rtu_slice_place.png

.. image:: shama_rtu_place.png
