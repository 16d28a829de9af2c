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
drop, lvs, drc and routing and stays open on timing, slew and clock skew, which are open rows of
``signoff/pending``. The top's ECO revision keeps the base top's layout and tree, and its own run of 06:15 on
2026-12-26 is open on the same misses (28 checks passed). The open items that matter to integration are
at the end of these notes.

Ports and budgets
-----------------

Every signal port is on the south edge on M5, bit 0 at the west end of its group. The ``ing_*`` ports are on the
west half, for the gather engine, which abuts. The ``res_*`` ports are on the east half, for the node store,
which is farther away. In release 1.0 ``clk`` and ``scan_clk`` lead the west group. The flow now places them at
the middle of the edge, between the two groups, where the top's clock root stands. Budgets are the time left outside the block in ``func``, counted from the mean clock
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
* The flow now builds the top with its second clock design (plan, section Clocks): ``clk`` and ``scan_clk`` move
  to the middle of the south edge, between the ingress and result ports, and the tree is an H-tree from there.
  On the extraction of its clock stage the top's registers reach their mean arrival 866.1 ps after ``clk`` at SS
  (record *Top clock tree, second design*). That top has not been signed off or handed off, so every other
  figure in these notes is release 1.0's.

Reset
-----

* ``rst_n`` and ``gather_rst_n`` are active low and may be asserted at any time. Each must stay low for at
  least eight cycles of a running ``clk``. ``clk`` may be stopped when an input falls or rises. They are
  joined and released through a synchronizer inside, and ``ing_active`` rises at the fifth rising edge of
  ``clk`` after the later of the two rises.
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
  and one SDC for each mode and corner under ``build/handoff/rtu_slice`` with their checksums.
  ``make handoff-top`` does the same for the top under ``build/handoff/shama_rtu``, with its own abstract and
  Liberty written from its final database one corner a session (``flow/top_views.tcl``). ``make eco-handoff``
  collects both levels of the ECO revision under ``build/handoff/eco``: the ECO slice's own files, and for the
  top the base top's netlist and SPEF with the ECO revision's GDS (the ECO slice's GDS in each slice instance)
  and views timed with the ECO slice's Liberty. ``make signoff`` makes all of them.
* The top's abstract (``shama_rtu.lef``, written from its final database) is 946.08 x 473.04 um, with its 570
  signal pins on the south edge on M5, in the interface specification's order (``make check-top-final``), and
  ``VDD`` and ``VSS`` on its M7 straps. Read from the views of the 22:56 ECO run of 2026-12-25 in a test of
  ``make eco-handoff``; the release run writes them again.

Hand-off SDCs
-------------

Each hand-off folder holds one SDC for every mode and corner, named after its level, mode and corner (for example
``shama_rtu_func_SS.sdc``). Every file stands alone. It is the project's mode SDC with the project's own sourced
files written in, and it sources nothing. The port budgets are plain ``set_input_delay`` and ``set_output_delay``
values on the clock's edge, with that corner's mean clock arrival at the port registers written in as a number.
For an input budget B and a mean arrival A the file holds ``-max`` B + A and ``-min`` A, and for an output budget it
holds ``-max`` B - A and ``-min`` -A. The files set propagated clocks, so they hold only with the hand-off netlist
and its SPEF.

.. list-table::
   :header-rows: 1

   * - file
     - mode and clock
     - Liberty read with it
   * - ``rtu_slice_func_SS.sdc``, ``_TT``, ``_FF``
     - ``func``, ``clk`` on ``clk``
     - the kit's cells and ``fakeram7_64x256`` at that corner
   * - ``rtu_slice_shift_SS.sdc``, ``_TT``, ``_FF``
     - ``shift``, ``scan_clk`` on ``clk``
     - the kit's cells and ``fakeram7_64x256`` at that corner
   * - ``shama_rtu_func_SS.sdc``, ``_TT``, ``_FF``
     - ``func``, ``clk`` on ``clk``
     - the kit's cells and ``rtu_slice_SS.lib``, ``_TT`` or ``_FF`` of the same revision
   * - ``shama_rtu_shift_SS.sdc``, ``_TT``, ``_FF``
     - ``shift``, ``scan_clk`` on ``scan_clk``
     - the kit's cells and ``rtu_slice_SS.lib``, ``_TT`` or ``_FF`` of the same revision

``flow/handoff_sdc.tcl`` measures the mean arrival on the routed database and its SPEF, one corner a session,
under the hand-off SDC itself with its budgets counted from the clock's edge, propagated clocks and the 5% derates.
Every register clock pin counts, except those of the SRAMs and clock gates, at the midpoint of its early and late
arrival at its active edge. The figures below come from ``make NUM_CORES=2 handoff-sdc eco-handoff-sdc``, run from
14:55 to 15:17 UTC on 2026-12-26, and equal those of its run from 13:37 to 13:57. The ECO top is measured on its
own database with the base top's SPEF, which is the SPEF it hands off.

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - mode
     - SS
     - TT
     - FF
     - registers
   * - ``rtu_slice``
     - base
     - ``func``, ``shift``
     - 359.205 ps
     - 259.725 ps
     - 205.301 ps
     - 12,865
   * - ``rtu_slice``
     - ECO
     - ``func``, ``shift``
     - 358.891 ps
     - 259.334 ps
     - 204.856 ps
     - 12,865
   * - ``shama_rtu``
     - base
     - ``func``
     - 1,129.342 ps
     - 872.145 ps
     - 710.796 ps
     - 11,122
   * - ``shama_rtu``
     - base
     - ``shift``
     - 1,128.220 ps
     - 871.280 ps
     - 709.998 ps
     - 11,122
   * - ``shama_rtu``
     - ECO
     - ``func``
     - 1,129.339 ps
     - 872.143 ps
     - 710.794 ps
     - 11,122
   * - ``shama_rtu``
     - ECO
     - ``shift``
     - 1,128.218 ps
     - 871.278 ps
     - 709.995 ps
     - 11,122

Every figure agrees with the mean of the sink arrivals that the sign-off runs report for the same level, mode
and corner to within 0.003 ps (slice timing of 04:37 and ECO slice 04:11, top rerun 05:34 and ECO top 06:25, all
on 2026-12-26). The budgets are written against this plain mean arrival, a fixed number. Sign-off's own sessions
place them against the clock pin of one register near the mean instead (``-reference_pin`` in their effective
SDC, which also holds the 5% derates), so their reference is an arrival that sign-off derates. We have not
compared port slacks between the two.

In shift every clock gate takes ``test_mode`` on its SE pin, and with SE held at 1 the kit's gate arc (``when :
"(ENA) + (!ENA * SE)"`` in ``asap7sc7p5t_SEQ``) passes no rising edge in OpenSTA, so a register behind a gate gets
no clock. The shift SDCs, sign-off's and the hand-off's alike, therefore hold ``test_mode`` on the other pins it
reaches and not at its port:

* at the top, the root mux's inputs (``u_clock_mux.u_mux/B2`` at 1 and, behind the inverter,
  ``u_clock_mux.u_mux/A2`` at 0) and the eight slices' ``test_mode`` pins, with the SE pins of 310 gates free
* at the slice, no pin, since ``test_mode`` reaches only the SE pins of 39 gates

The root mux still selects ``scan_clk`` with its own arc, and every gate passes the clock. ``scan_en`` stays held
at 1. The free ``test_mode`` port takes the budget of the other inputs that are held still in shift, so its path to
the gates keeps its setup and hold checks.

Each mode of the top leaves one clock port unused (``scan_clk`` in ``func``, ``clk`` in ``shift``). It reaches only
the root mux, whose select the mode holds, so no path from it is timed. The project's mode SDCs
(``constraints/shama_rtu_func.sdc`` and ``constraints/shama_rtu_shift.sdc``), which sign-off also reads, give that
port the budget of the mode's other still inputs. We tried two other constraints in the shift SDC first, on the
base top at SS, on 2026-12-26:

* ``set_case_analysis 0`` on ``clk`` selects the mux's ``scan_clk`` arc for a clock stopped low only. It moved the
  mean arrival from 1,128.220 ps to 1,127.503 ps (``flow/handoff_sdc.tcl`` run alone with ``LEVEL=shama_rtu
  MODE=shift CORNERS=slow``, ending at 14:20 UTC).
* ``create_clock`` on ``clk`` puts every register in OpenSTA's clock network of ``clk`` in spite of the held
  select. The test's read script found 11,130 register pins with multiple clocks (``sta`` on that file, 14:22 UTC).

A false path from the port would not help, since ``check_setup`` accepts only an input delay, a clock, a constant
or a maximum delay from an input port. The new budget reaches no register, and no mean arrival above moved.
With the changed mode SDCs, sign-off's sdc, constrained and exceptions checks pass on chain C's database
(``signoff run signoff/shama_rtu.toml --only sdc,constrained,exceptions``, 16:11 to 16:31 on 2026-12-26). Its
whole run has not been repeated with them.

Each file is read in a plain OpenSTA session with the hand-off netlist and Liberty and nothing else sourced
(``make handoff-sdc-test`` and ``make eco-handoff-sdc-test``). A file fails on a ``source`` line, on any message
from ``read_sdc`` or ``check_setup`` (an unmatched object, a port without a delay, an unconstrained endpoint), and
on a session that does not finish. ``make handoff-sdc-test-fails`` reads five faulty copies of a slice SDC, each of
which must fail on its own fault. One of them (``shift_port_hold``) is the SS shift file with ``test_mode`` held at
its port again.

Sign-off's mode SDCs are read in the same session by ``make mode-sdc-test``, at SS and FF, on each level's
synthesized netlist in CI and on its final netlist in ``make signoff`` (``MODE_SDC_STAGE=final``). They may source
the budgets and sign-off's arrival procedures. The synthesized top is read with the placed slice's views, which have
no scan arcs, so two groups of messages are allowed there and only there: the func SDC's cut to the slices'
``scan_in`` pins matches no endpoint, and the four ``scan_out`` ports, driven straight by the slices before the
top's scan stage, are unconstrained in shift. ``make mode-sdc-test-fails`` reads the two shift SDCs with
``test_mode`` held at its port, and both must fail on their unconstrained endpoints. On the synthesized netlists
(13:01 UTC on 2026-12-27) they left 9,779 endpoints unconstrained in the slice and 6,757 at the top, and the
present SDCs read cleanly.

We ran ``make -k handoff-sdc-test eco-handoff-sdc-test handoff-sdc-test-fails`` from 15:17 to 15:23 UTC on
2026-12-26, after the rebuild. All 24 files of both revisions read cleanly, and every faulty case failed on its
own fault (``shift_port_hold``: ``There are 21825 unconstrained endpoints``). The same command before the change
(14:02 to 14:08) gave the first fault of each file as follows, the same in both revisions and at every corner.

.. list-table::
   :header-rows: 1

   * - files
     - 14:02 run
     - 15:17 run
   * - ``rtu_slice_func_*``
     - read cleanly
     - read cleanly
   * - ``rtu_slice_shift_*``
     - 21,825 unconstrained endpoints
     - read cleanly
   * - ``shama_rtu_func_*``
     - ``scan_clk`` without input delay
     - read cleanly
   * - ``shama_rtu_shift_*``
     - ``clk`` without input delay, 16,022 unconstrained endpoints
     - read cleanly

In a plain ``sta`` session on the base slice's new SS shift file (15:24 UTC), a register behind the first clock gate
(``u_aggregator/g_half[0].run0_capture[248]$_DFF_P_``) has setup paths on ``scan_clk`` both to and from it, where
the old file found none. Sign-off itself and any timing of the hand-off files beyond this read were not run.

Open items
----------

Each is a row of ``signoff/pending`` with its figure.

* The routed top misses setup (-88.8 ps at SS, 147 endpoints), hold (-49.0 ps at FF, -6.6 ps at SS, output hold
  -8.0 ps at FF on ``res_data[211]``), port-register skew (87.2 ps from the mean at SS against 46.85 ps), one
  register clock pin's slew (197.1 ps at TT) and 72 slew limits at SS on the north row's bus nets (chain C,
  whole run of 18:20 on 2026-12-25). They stay open after four attempts at the first tree, which count as one approach
  (record *Top closure, 2026-12-25*), and the second clock design is under way. The cause is in the tree: its delay chains are balanced on global-route estimates
  that miss the extracted trunk's delay, so the columns' clocks end up to 264 ps apart.
* Flat timing across the hierarchy misses setup and hold at the top and across the slices' edges (``make
  flat-timing``); inside the slices every session passes.
* The top's ECO revision keeps the base top's layout and tree, so its timing and slew misses are the base's.
* Timing through the SRAMs rests on their typical-only view, derated by 10%. So the slice's Liberty at SS and FF,
  its slack, the top's slack through the slices, and the power and IR figures above are estimates.
* ``ing_*`` output and ``res_*`` input budgets are the plan's, not the requirements'.
