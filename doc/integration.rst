Integration notes
=================

Shama-RTU is delivered as one hard block per revision, ``shama_rtu``, with the slice ``rtu_slice`` as a
hardened partition inside it, eight times. These notes list what the chip needs to place, connect, time and
test it. The ports and the protocol are in the interface specification. Figures name the run that made them
(UTC, on the day given), and every figure that rests on the typical-only ``fakeram7_64x256`` view is an estimate.

Status
------

Release 1.0 is not signed off. The slice is signed off in both revisions (base: whole ``signoff run`` with
``--record`` of 16:22 on 2026-12-25, on the 05:52 database; ECO: 21:42 on 2026-12-25; both SIGNOFF PASS). The top
is routed with no overflow and no detailed-route violation, repaired by the ECO stage, and has a final database,
GDS and views (chain C, final database of 18:05 on 2026-12-25, record *Top closure, 2026-12-25*, section Chain C's ECO stage and final database). Its whole run passes IR
drop, lvs, drc and routing and stays open on timing, slew and clock skew, which are listed misses in
``signoff/pending``. The top's ECO revision keeps the base top's layout and tree, and its own run of 06:15 on
2026-12-26 is open on the same listed misses (28 checks passed). The open items that matter to integration are
at the end of these notes.

Ports and budgets
-----------------

Every signal port is on the south edge on M5, bit 0 at the west end of its group. The ``ing_*`` ports are on the
west half, for the gather engine, which abuts. The ``res_*`` ports are on the east half, for the node store,
which is farther away. Budgets are the time left outside the block in ``func``, counted from the mean clock
arrival at the port registers, for a BUFx2_ASAP7_75t_R driver and a 4 fF load. Every data port goes straight to or
from a register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - budget outside, ``func``
   * - ``ing_valid``, ``ing_kind``, ``ing_dest``, ``ing_type``, ``ing_data``
     - in
     - 1, 2, 16, 4, 256
     - 375 ps
   * - ``ing_credit``, ``ing_active``, ``ing_error``
     - out
     - 1 each
     - 375 ps
   * - ``res_valid``, ``res_dest``, ``res_data``
     - out
     - 1, 16, 256
     - 420 ps
   * - ``res_ready``
     - in
     - 1
     - 420 ps
   * - ``clk``, ``scan_clk``
     - in
     - 1 each
     - clocks, below
   * - ``rst_n``, ``gather_rst_n``
     - in
     - 1 each
     - one period to the synchronizers, no hold check
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - test only, below

The slice's own budget, for a chip that places the slice on its own, is 60% of the period (562 ps) outside the
slice on every port, against the slice's mean clock arrival at its port registers.

* ``ing_credit`` returns one credit per cycle at most. The gather engine must start with no credits, take
  eight when it first sees ``ing_active`` high, and drop all credits when ``ing_active`` falls.
* Edges must arrive grouped by destination in the base revision (the interface specification, link
  rules). The ECO revision lifts that rule.

Clocks
------

* ``clk`` (0.937 ns) and ``scan_clk`` (10 ns) are separate top ports. ``test_mode`` selects between them in the
  wrapped root mux, so only one clock may run in each mode.
* Inside the slice the clock reaches its registers 359 ps after the slice's ``clk`` pin at SS (205 ps at FF),
  with 117 ps of skew (06:29 slice run). The top's own tree taps the slices' pins earlier than its own flops
  by that insertion delay.
* The top's own tree runs from the clock mux at ``clk``'s port along the strip to one tap a column (a trunk
  of BUFx24 with repeaters on its long wires), then up the channels. On chain C's final database the top's
  port registers reach their mean clock arrival 1,129 ps after the ``clk`` port at SS, 872 ps at TT and 711 ps
  at FF (the clocks check of the whole run of 18:20 on 2026-12-25), and the slices' ``clk`` pins are reached
  817.8 to 1,076.1 ps after it at SS (own timing session on that extraction). Those spreads are the listed clock
  misses at the end of these notes. The top's Liberty views hold that insertion delay in their arcs (``clk`` to ``res_data[0]`` reads
  1,453 ps at SS in the top's SS view, for the smallest load and input slew).

Reset
-----

* ``rst_n`` and ``gather_rst_n`` are active low and may be asserted at any time without a clock. Each must
  stay low for at least eight ``clk`` cycles with ``clk`` running. They are joined and released through a
  synchronizer inside, and ``ing_active`` rises at the fifth rising edge of ``clk`` after the later of the
  two rises.
* ``gather_rst_n`` carries the gather engine's reset, since the credit count lives there. Tie it high only
  if the gather engine is never reset without the cluster.

Test
----

* ``test_mode`` and ``scan_en`` are static in ``func`` and must be 0 there. In ``shift`` both are 1.
* Four cluster chains, ``scan_in[k]`` to ``scan_out[k]``, of 28,506 to 28,508 flops each (``make scan-sim-top``,
  18:24 on 2026-12-25), each through the top's segment k and the sixteen chains of slices 2k and 2k+1, with lockup latches where the clock changes tree, shift at 100 MHz on
  ``scan_clk``. A slice's eight chains hold 1,605 to 1,612 flops each, stitched by clock leaf after its
  tree. ASAP7's scan flop has only an inverted output, so every stage inverts.
* ``scan_in`` and ``scan_out`` are test ports only. In ``func`` the setup paths from ``scan_in`` are cut, since
  each port reaches only SI pins of scan flops deselected by ``scan_en`` (``make check-scan-in-path-top``), and
  ``scan_out``, which follows the last flop of a slice's chain, is bounded by one ``scan_clk`` period, so it must
  not be sampled on ``clk``. Hold is timed on both in both modes.

Power
-----

* The slice's supply pins are M6 stripes (``VDD`` and ``VSS``) across its width. The top's grid runs to M7,
  with M7 straps over each slice about 20 um apart for each net and one VDD and VSS pair at the middle of each
  column, which feed the slice's M6 pins where they cross. Every M7 strap is a supply pin of the top, and the
  chip's grid above must feed all of them.
* The static IR-drop budget of 2.5% per rail is shared: 1.0% inside a slice and 1.5% at the top. The
  slice reads 0.71% fed at the straps' crossings (16:22 on 2026-12-25) and the top 0.91% (18:20). The chip's own
  drop above M7 comes on top.
* The SRAM's power is what its typical-only Liberty and the specification's 4 mW a macro give, weight SRAMs
  too, so power and IR drop are estimates. The slice draws 74.2 mW at SS on the bench's workload, 63.1 mW of it
  in its nine SRAMs (sign-off power of the ECO slice's run of 21:42 on 2026-12-25; the base's is the same).

Abstract and views
------------------

* The slice's abstract (``build/rtu_slice/views/rtu_slice.lef``, ``make slice-views``) is 210.82 x
  211.68 um, with its 386 signal pins on the south edge on M5 in the interface specification's order and
  its supply pins on M6. It blocks M1 to M6 over its whole area, so only M7 may cross it.
* Liberty of the slice at SS, TT and FF, each written in a session with one corner, from an SDC without
  port drivers (``write_timing_model`` would otherwise add the driver's delay to every arc).
* ``make slice-gds`` writes the slice's GDS (``build/rtu_slice/6_final.gds``), netlist, SPEF and DEF; the
  SRAM cell in the GDS is empty, since the platform ships no layout for it.
* ``make handoff-slice`` collects the slice's GDS, abstract, Liberty at SS, TT and FF, final netlist, SPEF
  and the SDC of each mode (``func``, ``shift``) under ``build/handoff/rtu_slice`` with their checksums.
  ``make handoff-top`` does the same for the top under ``build/handoff/shama_rtu``, with its own abstract and
  Liberty written from its final database one corner a session (``flow/top_views.tcl``). ``make eco-handoff``
  collects both levels of the ECO revision under ``build/handoff/eco``: the ECO slice's own files, and for the
  top the base top's netlist and SPEF with the ECO revision's GDS (the ECO slice's GDS in each slice instance)
  and views timed with the ECO slice's Liberty. ``make signoff`` makes all of them.
* The top's abstract (``shama_rtu.lef``, written from its final database) is 946.08 x 473.04 um, with its 570
  signal pins on the south edge on M5, in the interface specification's order (``make check-top-final``), and
  ``VDD`` and ``VSS`` on its M7 straps. Read from the views of the 22:56 ECO run of 2026-12-25 in a test of
  ``make eco-handoff``; the release run writes them again.
* Each hand-off SDC is the project's mode SDC with the project's own sourced files written in. The port budgets
  in it count from the mean clock arrival at the port registers, through ``at_mean_arrival``, a procedure that
  the sign-off command's install provides (``source /opt/signoff/sdc.tcl``). Where that procedure is not there,
  put the measured mean arrival above in its place.

Open items
----------

Each is a row of ``signoff/pending`` with its figure.

* The routed top misses setup (-88.8 ps at SS, 147 endpoints), hold (-49.0 ps at FF, -6.6 ps at SS, output hold
  -8.0 ps at FF on ``res_data[211]``), port-register skew (87.2 ps from the mean at SS against 46.85 ps), one
  register clock pin's slew (197.1 ps at TT) and 72 slew limits at SS on the north row's bus nets (chain C,
  whole run of 18:20 on 2026-12-25). They are listed misses after four attempts at the top's tree
  (record *Top closure, 2026-12-25*). The cause is in the tree: its delay chains are balanced on global-route estimates
  that miss the extracted trunk's delay, so the columns' clocks end up to 264 ps apart.
* Flat timing across the hierarchy misses setup and hold at the top and across the slices' edges (``make
  flat-timing``); inside the slices every session passes.
* The top's ECO revision keeps the base top's layout and tree, so its timing and slew misses are the base's.
* Timing through the SRAMs rests on their typical-only view, derated by 10%. So the slice's Liberty at SS and FF,
  its slack, the top's slack through the slices, and the power and IR figures above are estimates.
* ``ing_*`` output and ``res_*`` input budgets are the plan's, not the requirements'.
