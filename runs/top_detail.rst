Top detailed route, ECO and final database
==========================================

Runs of 2026-12-25 UTC on the routed database of the 01:08 ``make top-route`` (record *Top global route*, section Route stage of 01:08 on 2026-12-25), eight threads,
scripts of 91ed354 and after.

Detailed route
--------------

``make top-detail`` (01:52 to 03:19, ``flow/top_detail.tcl``) routed the top on its guides, M2 to M7, in 1 h 22 min
(about ten hours of CPU, 12.7 GB at its peak). Violations after each of the router's passes:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 20,792
     - 3,145
     - 2,416
     - 79
     - 3
     - 3
     - 0

The first pass's 20,792 were mostly end-of-line keep-outs and shorts on M2, M4 and M6 (M2 3,516 and 1,924, M4 1,271
and 882, M6 210 and 1,024), none of them against a slice. The route ends with 0 violations, 0 antenna violations
and no unrouted net: 1,203,945 um of wire (M2 208,146, M3 143,420, M4 321,769, M5 70,977, M6 251,900, M7 207,731)
and 614,882 vias. A wire over a slice on a layer that its abstract blocks would be a short with the obstruction, so
none lies there.

Extracted timing before the ECO
-------------------------------

``flow/extract.tcl`` (03:24) extracted 48,921 nets. On that SPEF, each corner read on its own, the ECO stage read
(``reports/eco_timing.rpt``):

::

    slow: setup WNS -108.1 TNS -3040.4, hold WNS -42.6 TNS -3438.9 ps
    fast: setup WNS 126.4 TNS 0.0, hold WNS -52.5 TNS -13374.3 ps
    setup -108.1 ps, hold -52.5 ps, 513 slew, capacitance or fanout violations

The slews are the sign-off limit's (320 ps): 140 on placement buffers and 37 on ``wire`` buffers are the inputs of
long nets, the worst 557.7 ps at ``wire23570/A``, most of them the vertical nets between the strip and the middle
channel that run on M3 in the channels between slices (about 215 um, 36 ohm/um), where no row lets a buffer stand;
the rest are register clock pins in the reducer's joins and the two reset synchronizer flops.

Final database and GDS
----------------------

The ECO stage's first run (03:25, 91ed354) repaired on that SPEF (1,167 slew misses found, 88 setup and 693 hold
endpoints; 1,083 cells added of which 166 hold buffers, 3,490 nets rerouted) and its incremental global route had no
overflow (2,148 nets rerouted) and no guide in a slice's obstruction. Its incremental detailed route then stopped in
its first pass, after 3,863 violations in its first tenth, on a flop's scan enable pin that had lost its access point
next to a legalized new cell::

    [ERROR DRT-1231] Pin u_reducer.g_order\[63\].slot\[0\]$_DFF_P_/SE does not have access point

So the final database was made from the detailed route (``TOP_FINAL_SOURCE = detail``): ``make top-gds`` of 03:40
placed 1,092,427 fillers, extracted, and streamed 6_final.gds (285 MB, merged with the slice's GDS, no orphan cell).
Its timing is that of the ECO stage's reading above (``reports/final_timing.rpt``, 366,573 um2 of cells, 83% of the
core outside the slices). ``runs/shama_rtu_final.png`` drew its cells by unit; that picture now shows the top of 18:05 on 2026-12-25 (record *Top closure, 2026-12-25*, section Chain C's ECO stage and final database).

The worst setup paths at SS run from the distributor's ``dispatch_data`` to column 3's ``dist_data`` (-108.1 ps) and
from the reset register to column 3 (-78.7 ps): column 3 serves the north slices 6 and 7 from the middle channel's
east end, the farthest point from the distributor at the strip's west end. The worst hold paths at FF are the
reducer's join for slice 3 (``g_place[3]`` into ``g_place[2]``, -52.5 ps), whose two places hang on different gate
leaves, and the inputs into ``u_ingress.input_packet``.

Whole sign-off run of the routed top
------------------------------------

``signoff run signoff/shama_rtu.toml -j 12`` (03:50 on 2026-12-25, the 03:40 final database and GDS, scripts of
91ed354 with the configuration then committed) is the top's first whole run. Checks that passed, or failed only
because their pending row had nothing left to hold: lock, size, coverage, design, bench, mutants, antenna (the kit
has no antenna rules), placement, gatesim, grid, macros, power, lvs (metal and vias traced to the cells' pins; the
slices traced to their pins, not inside), parasitics, corners, constrained, exceptions, sdc, routing, drc (912 of the
die's 4,560 windows drawn, 254,270 markers in 16 rules that stock blocks break too, which the tool does not judge)
and levels. Those pending rows were removed. The run took 78 minutes, drc most of it, and ended::

    SIGNOFF FAIL shama_rtu (not signed off): 7 passed; failed: gatesim, placement, macros, grid, routing, antenna,
    power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, levels; open: equiv, rtl, structure,
    crossings, ir, slack, clocks, electrical, record

where every check under "failed" failed only on its stale pending row. Its figures include setup_slack_ns=-0.48541,
hold_slack_ns=-0.052538, power_mw=609.16 and wire_length_um=1.2027e+06. The misses, in the tool's words:

::

    OPEN  structure    fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0_slice, ...
    OPEN  equiv        fail macros: 8 of 2256 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0], ...
    OPEN  crossings    fail unlisted/func: 8 crossings with no [[crossing]] entry: gather_rst_n (asynchronous) to
                       u_result_reset_sync.u_second (clk), rst_n (asynchronous) to u_result_reset_sync.u_second (clk)
    OPEN  rtl          fail macros: 8 of 2256 macro inputs differ from the RTL: u_slice7/scan_in[0], ...
    OPEN  electrical   fail slew/func/SS: 513 pins over; worst wire23570/A 0.5577 ns (at most 0.32)
                       fail slew/func/FF: 40 pins over; worst wire23570/A 0.5373 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.48541 ns, scan_in[3] to u_reducer.g_join[3].g_place[3].beat[72]$_DFF_P_/SI;
                       182 of 24693 endpoints miss
                       fail output_setup/func/SS: -0.45208 ns, u_slice7/scan_out[7] to scan_out[3]
                       fail hold/func/SS: -0.037419 ns, ing_dest[6] to u_ingress.input_packet[266]$_DFF_P_/D
                       fail hold/func/FF: -0.052538 ns, u_reducer.g_join[3].g_place[3].beat[60]$_DFF_P_/QN to
                       u_reducer.g_join[3].g_place[2].beat[60]$_DFF_P_/D; 371 of 24693 endpoints miss
                       fail output_hold/func/FF: -0.042465 ns, u_reducer.g_result[1].beat[17]$_DFF_P_/QN to res_data[49];
                       256 of 280 endpoints miss
    OPEN  ir           fail drop/VDD: 56.118 % (at most 1.5), 354 mV at wire31852 (583.254, 35.91)
                       fail drop/VSS: 58.309 % (at most 1.5), 367 mV at wire31865 (579.582, 35.64)
    OPEN  clocks       fail port_skew/func/SS/clk: 0.1671 ns (at most 0.04685); 553 of 563 port registers over
                       fail slew/func/TT: 309.6 ps (at most 60), u_reducer.g_join[0].g_place[1].beat[63]$_DFF_P_/CLK;
                       282 of 11122 pins over

The first three are the configuration's: the top's scan stage adds eight lockup latches and feeds each slice's first
scan input through one, and the two reset inputs pass through two-flop reset synchronizers. The configuration now
lists the latches under ``[[allow]]``, the synchronizers under ``[[crossing]]`` (scheme reset, func mode), and holds
the slices' scan inputs at 0 in both designs for the functional compare, as scan_en already is. With those entries
``signoff run --only structure,equiv,crossings,rtl`` (04:44, and 04:46 for equiv and rtl, own folders) passed all
four, each failing only on its stale pending row, and those rows were removed.
A first try that named the slices' pins under ``[[inserted]] ports`` was refused by the tool (the entry takes only
the top's ports).

The rest are the top's own misses, and none is fixed yet:

- The slew misses are the vertical nets between the strip and the middle channel in the channels between slices.
- In sign-off's func mode the scan input and output ports carry the func budgets, so ``scan_in[3]`` into the
  reducer's join and ``scan_out[3]`` from slice 7 miss setup by about 0.45 ns, which the flow's SDC does not show.
  The flow's own worst func path is the distributor into column 3 (-108.1 ps).
- The hold misses are the reducer's join places that hang on different gate leaves and the ingress inputs; the
  output hold misses are the res_data outputs against their budget.
- The drop of 56% lies on repair buffers in the strip's top rows under the south slices, where those cells' rails
  are not fed by the grid; it has not been analysed.
- The clock misses are the tree's: leaves built on M7 estimates route on M2 to M7, and their slews at the register
  pins reach 309.6 ps against sign-off's 60 ps clock slew limit.

Own checks on the final database
--------------------------------

- ``make check-top-final`` (03:53): outline 946.08 x 473.04 um (aspect 2.000), channels at most 10.80 um, 8 macros,
  570 pins, 4 chains traced, routing on M2 to M7, SLVT 2,466 of 48,513 cells (5.1%): CHECK PASS.
- ``make scan-sim-top`` (03:53): ``SCAN SHIFT PASS shama_rtu on build/shama_rtu/6_final.odb: 4 chains of 28508,
  28508, 28508, 28506 flops``, 57,132 cycles, 186 s.
- ``make flat-timing`` (04:13 to 04:43, eight threads): shift mode misses hold at the top by 60.6 ps at SS (204
  endpoints) and 52.5 ps at FF (594); inside the slices and across their boundary it passes (hold +17.0 / +0.9 ps
  inside, +5.3 / +7.1 ps across, SS / FF). Both func sessions stop before timing, because line 52 of the func SDC
  names the slices' scan_in pins, which are no endpoints in the flat netlist: ``FLAT TIMING: 4 of 4 sessions did not
  pass``.
- ``make ir-split`` was not run: the top's drop is far over its share.

ECO stage, whole route on the guides
------------------------------------

The third ECO run (04:13 ``make top-eco`` of d73fc1e, eight threads, run at low priority beside the whole sign-off
run) repaired as the first (1,083 cells, 166 hold buffers), legalized the new and resized cells with one free site
on each side, destroyed the wires of all 46,499 signal and clock nets and routed the top again on its guides. The
detailed route ended at 06:20 with 0 violations. Extracted in a session of its own and read with the flow's SDC
(06:31, a one-off script outside the flow, both corners), it is far worse than the route it started from:

::

    slow: setup WNS -1409.1 TNS -73510.1, hold WNS -26.8 TNS -579.1 ps
    fast: setup WNS -809.7 TNS -12491.0, hold WNS -29.3 TNS -1889.1 ps
    270 slew violations

The worst path (distributor to column 2) runs through a new ``BUFx2`` repair buffer that drives 116.9 fF at 437 ps of
slew, and the next buffer's net takes 1,598 ps. Legalization with the padding moved new cells by up to 90.1 um
(13,032 um in all), so the repair's buffers no longer stand where repair placed them. That reading is a first
look, not a full diagnosis. The ECO database is not used: the final database stays the detailed route's
(``TOP_FINAL_SOURCE = detail``).
