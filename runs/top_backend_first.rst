Top back end, first scan, clock tree and global route
=====================================================

Input: a copy of build/shama_rtu/place.odb (21:48 UTC build, 53,195 instances, WNS +8.3 ps at SS by its timing
report) into build/top_backend/, timed with the slice views in build/rtu_slice/views that were written at 21:43
from the placed slice, and in run F with the views written at 00:30 from the routed slice. Every run was at
``openroad -threads 4`` with LEVEL=shama_rtu BUILD=build/top_backend, the command line of the make fragment
flow/top_backend.mk, started outside make except run F. Scripts:
flow/top_scan.tcl, top_cts.tcl, top_route.tcl and top_checks.tcl, with flow/slack.tcl and flow/route_checks.tcl
from the slice's back end. The slice arcs come from views of a slice without a clock tree, so every timing figure
below is an estimate, and the figures at the slice pins say more about those views than about the top.

Scan (flow/top_scan.tcl -> build/top_backend/scan.odb)
------------------------------------------------------

The 11,110 DFFHQN flops of the top became SDFH of the same drive and threshold. The four DFFASRHQN flops of
``u_reset_sync`` and ``u_result_reset_sync`` have no scan twin and stay off the chains. The flops were cut into four
stripes of equal count by x, and the stripes went to the chains in the west-to-east order of the slice that each
chain enters first (slices 0, 4, 2 and 6). The netlist joins the slices as the plan says: ``scan_in[k]`` reached
``u_slice{2k}/scan_in[0]`` through its input buffer and repair buffers, which were removed, slice 2k's ``scan_out[j]`` drives
its ``scan_in[j+1]``, its ``scan_out[7]`` drives ``u_slice{2k+1}/scan_in[0]``, and slice 2k+1's ``scan_out[7]``
drives ``scan_out[k]`` through the output buffer. A lockup latch (DLLx1_ASAP7_75t_R on the root clock net) was put
where each segment enters slice 2k and where slice 2k leaves for slice 2k+1. The netlist shows no other change of
clock tree: the joins inside one slice stay on that slice's tree, and the ports face the tester.

Every chain is traced from its port through buffers, flops, latches and the slices' chains before and after repair,
and the stage stops unless it finds exactly the expected order. The run that made scan.odb (22:22, 56 s)::

    kept off the chains: u_reset_sync.u_first, u_reset_sync.u_second, u_result_reset_sync.u_first, ...
    swapped 11110 flops
    traced 11110 flops on 4 chains
    [INFO RSZ-0038] Inserted 439 buffers in 98 nets.        (scan enable and the scan wires)
    [INFO RSZ-0038] Inserted 51 buffers in 52 nets.         (second pass after legalization)

.. list-table::
   :header-rows: 1

   * - chain
     - top flops
     - clock domains
     - then
     - length (flops and latches)
   * - 0
     - 2,778
     - 18
     - u_slice0, u_slice1
     - 2,778 + 2 x 11,331 = 25,440 flops and 2 latches (with the slice's present 11,331 scan flops)
   * - 1
     - 2,778
     - 241
     - u_slice2, u_slice3
     - as chain 0
   * - 2
     - 2,778
     - 148
     - u_slice4, u_slice5
     - as chain 0
   * - 3
     - 2,776
     - 66
     - u_slice6, u_slice7
     - as chain 0


Setup with ideal clocks went from +8.3 to -27.4 ps (TNS -151.1 ps) and hold read +1.1 ps, on 83% utilization.
Run F below (01:10, through make, on the slice views with a tree) built the same four chains and read -91.0 ps
(TNS -871.7 ps) with 498 repair buffers; that is the scan.odb now in build/top_backend.
Chain 1 changes domain 241 times, because its stripe holds the slot table and the ingress store, which have a
clock gate per place. Slices 2k and 2k+1 lie side by side in one row (macros.tcl puts slices 0 to 3 in the south
row), not one above the other as the top's notes assume, so chains 2 and 3 reach the north row from the strip.

Clock tree (flow/top_cts.tcl -> build/top_backend/cts.odb)
----------------------------------------------------------

The tree builder of this OpenROAD takes a block's insertion delay from the ``max_clock_tree_path`` arcs of its
clock pin in the loaded Liberty (rise and fall averaged, first corner read), puts the blocks and the clock gates on
a tree of their own and delays the register tree by a chain of delay buffers to meet their mean arrival
(``-no_insertion_delay`` turns all of that off). The placed views give the slice an ideal clock inside: their
``min_clock_tree_path`` is 0, their max is 3,024 / 2,295 ps at SS and 1,444 / 1,280 ps at FF (rise / fall), and
the clk pin carries the whole unbuffered clock net, 672 fF. The stage reads those arcs from the views, and with a
zero min it treats the views as ideal. The runs, in order:

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - top flops at SS (earliest to latest)
     - result
   * - A
     - slices as sinks, ``-no_insertion_delay``
     - 
     - slices on one leaf: 52 ns of slew, 17 ns of latency
   * - B
     - as A, a BUFx24 before each slice
     - 1,031 to 2,184 ps
     - gated and free branches not balanced; hold repair stopped at 11,357 buffers (RSZ-0060)
   * - C
     - balancing on, slices off the tree while it is built, each slice's BUFx24 fed from the tree level nearest
       the flops' mean
     - 1,186 to 2,086 ps (mean 1,434)
     - setup -825.5 ps (the reset synchronizer, see below)
   * - D
     - as C, clock estimated on M7, BUFx24 root, BUFx12 and BUFx16f, ``-no_obstruction_aware``
     - 1,022 to 1,815 ps (mean 1,124)
     - hold -698.5 ps at scan_lockup_0_top/D, and repair stopped at 11,272 buffers (RSZ-0060); the slice
       buffers hung on the upper levels loaded them with long wires, and their sinks arrived up to 175 ps
       later than in E
   * - E (00:24, 3 min 41 s)
     - as D, each slice's BUFx24 fed from the leaf of the nearest ungated flop, hold not repaired on ideal views
     - 1,016 to 1,640 ps (mean 1,090)
     - the stage's database


The slice views with a tree arrived at 00:30 (written from build/rtu_slice/6_final.odb): clk pin 14.9 fF, clock
tree path min 164 / 174 and max 355 / 377 ps at SS, 109 / 116 and 226 / 241 ps at FF. Run F (01:10,
``make -f Makefile -f flow/top_backend.mk -o build/shama_rtu/place.key -o build/shama_rtu/place.odb NUM_CORES=4
top-cts``, so on the placed top of 21:48, which was synthesized and placed with the old views) reran scan and the
tree on them. The stage read the views as having a tree, left the slices on the tree and let the builder balance
them with its insertion delay (320-sink macro tree of slices and clock gates, 1,853-sink register tree behind 188
delay buffers)::

    slice view SS: clock tree path min 163.71848, 174.14714, max 355.13986, 376.67862 (rise, fall) ps
    slow (max): top flops mean 1780.9, earliest 1425.3, latest 2284.8 ps; slice latency 365.9 ps
      u_slice0    1454.4    365.9   1820.3     +39.4
      u_slice3    1300.6    365.9   1666.5    -114.5
    fast (min): top flops mean 844.9, earliest 667.3, latest 1216.3 ps; slice latency 233.7 ps
      u_slice0     843.1    233.7   1076.8    +231.9
      u_slice4     843.5    233.7   1077.3    +232.3

So the builder brings each slice's pin plus its view's latency to within -115 to +40 ps of the flops' mean at SS
(-12 to +232 ps at FF, where slices 0 and 4 lag), but it does so by delaying the register tree, and the flops
spread over 860 ps. Setup repair left -1,029.3 ps on the reset bound (315 endpoints failing), and hold repair found
7,767 endpoints, the worst at ``scan_lockup_0_top/D`` (-785.4 ps). We take the spread of the tree to be the cause
(the latch hangs on the register tree, and the clock of segment 0's last flop was not looked at). That repair could
not converge at those figures, and run F was stopped in it at 01:21, so its cts.odb was not written. The cts.odb in
build/top_backend is still run E's, and its key no longer matches, so make will rebuild it.

A tree without the slices, on the settings of D, read 966 to 1,755 ps with the builder's obstruction-aware default
and 1,060 to 1,412 ps without it (one flop in seven sampled, before legalization), which is why D and E route the
tree over the slices and let the legalizer move the buffers into the channels.

Run E, latency at the slice pins (its cts_latency.rpt after repair; the views add no latency inside)::

    slow (max): top flops mean 1089.9, earliest 1016.1, latest 1639.5 ps; slice latency 0.0 ps
      u_slice0    2003.4      0.0   2003.4    +913.6
      u_slice1    1393.3      0.0   1393.3    +303.4
      u_slice7    1616.3      0.0   1616.3    +526.4
    fast (min): top flops mean 539.9, earliest 491.9, latest 945.8 ps; slice latency 0.0 ps
      u_slice0    1172.4      0.0   1172.4    +632.5

    slow: setup WNS -336.7 TNS -20684.1, hold WNS -810.3 TNS -918546.9 ps
    fast: setup WNS -2.3 TNS -2.3, hold WNS -644.3 TNS -715115.7 ps
    clkbuf_leaf_110_core_clk_regs/A       320.00  967.74 -647.74 (VIOLATED)

The slices arrive 300 to 900 ps after the top's flops, because each BUFx24 drives the 672 fF of its pin. Hold
repair would pad every top-to-slice path by that much (6,985 endpoints, worst -813.5 ps at
``u_slice0/dist_data[91]`` on the same tree, in the run before E), and views with a tree have a small clk pin, so on ideal
views the stage repairs setup only and the route stage does the same. The worst setup path is the reset's bound,
not a register path::

                        0.0 1090.1 ^ input external delay
     1    1.0   13.7    4.0 1094.1 ^ rst_n (in)
                15.9    2.2 1293.7 ^ u_result_reset_sync.u_second/SETN (DFFASRHQNx1_ASAP7_75t_R)
                      937.0  937.0   max_delay
                            -336.7   slack (VIOLATED)

``at_mean_arrival`` moves the reset's input delay to the flops' mean arrival (1,090 ps), while the bound of
``set_max_delay -ignore_clock_latency 937`` does not move, so the bound fails on any tree deeper than about 550 ps.
The constraint has to change before this path can pass.

Global route (flow/top_route.tcl -> build/top_backend/route.odb)
----------------------------------------------------------------

Routing uses M2 to M7 for signals and M6 to M7 for the clock, whose estimate is on M7. The stage stops on any
overflow in the router's final table (read back by ``read_overflow`` from the slice's checks, rows M1 to M7) and on
any guide that reaches more than one gcell into a slice on a layer that the slice's abstract blocks. The blocked
layers are found from the LEF's obstructions (``blocked_layers`` in flow/top_checks.tcl).

The first run of the stage (00:29, on run E's database) took the reserve of the slice on M2 to M6 (0.45, 0.45,
0.35, 0.30, 0.25) and 0.20 on M7. Pin access took about 3 minutes, and the first pass left overflow::

    [INFO GRT-0053] Routing resources analysis:   (derated by the adjustments and the blockages)
    M2   Horizontal   3784162   1965194   48.07%
    M3   Vertical     4586029   2321964   49.37%
    M7   Vertical     2502080   1934925   22.67%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 9/50

The router prints no overflow figure between rounds. After 9 of the 50 rounds (about 7 minutes) the run was
stopped, and a route with the same reserve and 2 rounds was started to read the congestion map sooner. Its first
round had not ended after 28 minutes, and it was stopped too. So there is no final congestion table of the top yet,
no overflow figure per layer and no route.odb, and the reserve is not yet derived from the top's own map.

The guide check was seen to fail on a bad input: on a copy of cts.odb with a gcell grid of 2.16 um, one guide of
``scan_in_0`` in the strip passed, and a second one on M4 across the middle of ``u_slice3`` was found::

    rtu_slice blocks M1, M2, M3, M4, M5, M6
    guides over rtu_slice on M1, M2, M3, M4, M5, M6: 0 of 1
    guides over rtu_slice on M1, M2, M3, M4, M5, M6: 1 of 2
    scan_in_0 M4 over u_slice3 (740.00 130.00 760.00 131.00)

The overflow check is the slice's ``read_overflow``, whose failures on bad tables are in the slice's record.

Figures per stage
-----------------

.. list-table::
   :header-rows: 1

   * - stage (database)
     - instances
     - area um2 (util.)
     - setup WNS / TNS SS (ps)
     - hold WNS FF (ps)
     - other
     - runtime
   * - place (input copy)
     - 53,195
     - 357,704 (83%)
     - +8.3 / 0 (ideal)
     - -4.3 (ideal, all corners)
     - 
     - 
   * - scan
     - 
     - 358,655 (83%)
     - -27.4 / -151.1 (ideal)
     - +1.1 (ideal)
     - 11,110 SDFH, 8 lockup latches, 490 buffers
     - 56 s
   * - cts (run E)
     - 
     - 359,468 (83%)
     - -336.7 / -20,684.1 (FF -2.3)
     - -644.3 (SS -810.3), not repaired
     - 1,683 tree buffers, 709 dummy loads, 75 delay buffers, 8 BUFx24 at the slices, 43 cells from setup
       repair, 86 from design repair
     - 3 min 41 s
   * - route (global)
     - 
     - 
     - 
     - 
     - not completed (stopped in the overflow rounds)
     - 


All timing in ps on placement estimates, on slice views without a tree.

Not run and not checked
-----------------------

- Detailed routing, antennas, fill and the final database and GDS (task 4): not started.
- Run E's hold and its setup at the slice pins rest on views without a tree. On the views with a tree (run F) the
  tree was built and measured, but hold repair, the database and the global route were not completed.
- The clock slew miss at ``clkbuf_leaf_110_core_clk_regs/A`` (968 ps in run E) and the late tail of the tree.
- Of the fragment's targets only ``top-scan`` and ``top-cts`` ran through make (run F, stopped in hold repair).
  No ``signoff`` check ran on these databases.
- reports/cts_latency.rpt and logs/cts.log now hold run F (before repair); run E's figures are the ones quoted
  above, and its log is logs/cts_leaf_hookup.log only up to its hold repair.
- No scan shift simulation.
- scan.odb and cts.odb were written by the scripts as they stood then. Since then only comments changed, the view
  parser moved into flow/top_checks.tcl, and the scan stage's clock estimate follows the later stages (M7 in place
  of M5, on a clock that is still ideal there).

After these runs
----------------

Two findings of this record led to changes:

* The top placed u_slice0 to u_slice3 in the south row, while *Top pipeline* assumed that slice 2c + 1 sits above
  slice 2c. We placed the top both ways, with the routed slice's views of 00:30, in second checkouts at 01:30
  (pairs stacked in columns) and 01:39 (rows, as before). Stacked pairs gave -83.3 ps (TNS -329.0) and rows
  -16.4 ps (TNS -16.4), both on the reducer's first adder stage, whose operands cross the strip from the join
  buffers. The rows stay, the documents now describe them, and ``scripts/check_floorplan.tcl`` checks that order.
  The check passed on the 01:39 top and was seen to fail on the 01:30 one.
* The resets' bound (``set_max_delay -ignore_clock_latency 937``) failed on any deep tree, because their input
  delay counted from the registers' mean clock arrival. Their input delay now counts from the clock's source.
