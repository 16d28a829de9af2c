Top clock tree, second design
=============================

The first trunk ran minimum-width wire from a root 277 um west of the strip's centre, and its four recorded
attempts missed setup, hold, port skew and slew (record *Top closure, 2026-12-25*). The second design moves the
clock ports and the root mux to the middle of the south edge, builds a mirror-symmetric H-tree from there to one
tap a column, and routes and extracts the clock nets before the signal route (doc/plan.rst, section Clocks). All
times are UTC on 2026-12-26. The runs were made in a checkout of their own, with its own build folder, at eight
threads. Placement, scan and the tree stage ran by make (13:06 to 13:35). The clock stage, the route stage and
the later stages ran as ``LEVEL=shama_rtu BUILD=build/top_backend openroad -threads 8 -exit -no_init SCRIPT``.

Faults met on the way
---------------------

Each of these stopped a trial, and the fix is in the flow.

.. list-table::
   :header-rows: 1

   * - trial
     - what happened
     - fix
   * - clock nets routed alone on chain C's tree, 13:05
     - with the 45,607 data nets special, pin access crashed (``double free or corruption``)
     - data nets special only for the global route, and plain again, without guides, for the detailed route,
       which then routes only the guided clock nets (2,240 nets, 0 violations after 3 rounds, 21 min at four
       threads)
   * - tree stage, 13:11
     - with the risers 4 um east of the slices' clk pins, the global router took the wide rule off the taps of
       both west columns to relieve the north row's buses (``GRT-0273``)
     - risers 30.6 um west of the clk pins, where no slice port lies
   * - tree stage, 13:23
     - ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (1053, 37) usage=65043 limit=3400``
       at once, with the rule on the trunk, a fault of the router's soft rules
     - the rule is given after the clock's global route, before its detailed route
   * - tree stage, 13:33
     - ``STA-0341 incomplete command at end of file``: the stage's script was edited while the stage ran, and the
       timer reads a script line by line
     - run again unchanged at 13:35
   * - clock stage, 13:52
     - ``[ERROR DRT-0222] Pin clock_delay_2_strip_8/Y is not visited by any guide``: a tap move left the last
       stage of a chain with no load, a net of one pin
     - unloaded stages are cut off the chain's end
   * - clock stage from its first route, 14:11
     - ``[ERROR DRT-0206] checkConnectivity error`` on 124 clock nets: the extraction in the session had dropped
       the router's patches
     - each extraction runs in a session of its own (``flow/extract.tcl``) on the database as written

Two more findings came from tests on chain C's tree routed alone (13:45 to 14:05). After the signal route, the
estimate leaves every net with wires and no global route unannotated: the first slice's clk pin read 418.7 ps at
SS, against 704.6 ps on the clock's extraction. And ``read_spef`` drops every estimate: with the clock's SPEF read
after the estimate, 46,178 drivers were unannotated. So the route stage writes its estimate as a SPEF, merges the
clock's extraction into it (``flow/clock_spef_merge.py``) and reads the merge: 571 drivers unannotated (ports),
the slice pin at 705.0 ps.

Trunk and taps on the extraction
--------------------------------

The clock stage (13:52 to 15:34 with its trials, the last from the stage's first route) routed 2,290 clock nets
with no overflow and no router violation, and set the taps in two passes on the extraction (from
``build/top_backend/reports/clock_taps.rpt``, output of each buffer, ps after the ``clk`` port):

.. list-table::
   :header-rows: 1

   * - buffer
     - SS
     - FF
   * - ``clock_root``
     - 81.2
     - 35.2
   * - ``clock_trunk_centre``
     - 143.1
     - 70.9
   * - ``clock_trunk_west_feed``, ``east_feed``
     - 207.3, 202.1
     - 108.3, 104.4
   * - ``clock_trunk_west``, ``east``
     - 270.3, 267.1
     - 145.1, 142.8
   * - ``clock_tap_0`` to ``3``
     - 351.5, 331.2, 335.0, 330.6
     - 194.1, 179.6, 182.8, 179.7
   * - ``clock_foot_0`` to ``3``
     - 400.2, 383.4, 383.8, 379.7
     - 219.6, 207.6, 208.4, 205.4
   * - ``clock_head_0`` to ``3``
     - 445.0, 426.8, 432.6, 429.4
     - 251.8, 239.4, 243.6, 241.6

The trunk's stages take 59 to 81 ps at SS, not the 50 ps aimed at. The extraction rules (``rcx_patterns.rules``)
hold one width per layer, so a 0.544 um wire extracts as a minimum-width one: the riser of column 0, 214.1 um of
M7 at 0.544 um in the database, extracts as one resistor of 2,678 ohm, 12.5 ohm/um. Sign-off extracts with the
same rules, so the wide rule buys spacing and nothing else, and a shorter stage needs more repeaters. The head
buffers, at the top of the risers, see their tap 43 to 50 ps later than the foot buffers at SS, so the north row's
slices and column registers sit about 45 ps after the south row's.

Registers on the extraction, SS (``clock_latency_first.rpt`` before the passes, ``clock_latency.rpt`` after):

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage's estimate
     - extraction, before the passes
     - extraction, after
   * - mean register arrival
     - 1,071.6 ps
     - 839.1 ps
     - 866.1 ps
   * - spread of all registers
     - 349.8 ps
     - 267.5 ps
     - 216.9 ps
   * - slices' clk pins
     - 722.3 to 972.7 ps
     - 573.9 to 644.2 ps
     - 573.9 to 644.2 ps
   * - worst leaf root from its target, mean of SS and FF
     - 23.6 ps (port pass)
     - 89.1 ps
     - 60.4 ps

The tree stage's estimate carried the minimum-width riser and a provisional M7 figure (18.9 ohm/um, 0.33 fF/um),
so it put the north row 190 ps after the south row. The passes swing: a move changes the load of its chain stage
and so every leaf below it, so the second pass's moves left the worst leaf at 64.7 ps and were taken back. At FF the
leaves sit 35 to 60 ps before their slices' pins plus the view's latency, where SS has them within 30 ps, since
the top's buffers speed up more from SS to FF than the slice's tree.

Route
-----

The route stage (15:34 to 16:06) read the clock stage's database, in which the 2,288 clock nets already have wires.
The global router routed the data nets alone and left the clock nets as they were, with no overflow on any layer,
no guide above M7 and none in a slice's obstruction (0 of 554,723). Timing reads the merged SPEF: the data nets'
global-route estimate and the clock's extraction.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS at SS (ps)
     - hold at SS / FF (ps)
     - cells added
   * - before repair
     - -208.2 / -12,514.7
     - -78.4 / -30.2
     - –
   * - after repair round 1
     - -0.3 / -0.3
     - +22.8 / +13.1
     - 1,566
   * - after repair round 2 (the stage's result)
     - -41.3 / -273.1
     - +22.8 / +15.0
     - 99

Chain C's route stage ended at -19.6 ps and -4.9 ps at FF on its estimates, which then missed the extraction by
159 ps. The second round, which the setup miss of 0.3 ps started, left setup worse after its incremental route.
The worst path runs from the distributor into ``u_column2.dist_data[83]`` in the middle channel, with the launch
clock 888.5 ps and the capture clock 680.7 ps after the port (derated): its capture register sits behind column 2's
gated port leaf of the middle channel, which the passes left 90 ps early at SS. One pin is over the slew limit at SS
on the estimate (``wire22210/A``, 370.9 ps).

The detailed route started at 16:07 on the route stage's database and was still running at 18:28, when the
session's runs ended. It was started again on the same database at 18:46 (eight threads) and ended at 21:03 after
2 h 22 min: 35,740, 4,027, 2,376, 307, 76, 53, 46, 46, 1 and 0 violations, no antenna violation, 1,212,900 um of
wire and 630,508 vias, peak 13.4 GB. Its extraction (21:12, straight runs in pieces of at most 10 um, 8,836 nets
re-encoded with every shape unchanged) timed in a session of its own (21:13):

::

    slow: setup WNS -113.4 TNS -5583.5, hold WNS -16.7 TNS -50.4 ps
    fast: setup WNS 167.9 TNS 0.0, hold WNS -17.0 TNS -309.7 ps

against -178.9 ps of setup and -63.8 ps of hold at FF on chain C's extracted detailed route. The worst setup paths
end in column 3's registers (``u_reducer.close_slot[1]`` to ``u_column3.dist_entry[1]`` -113.4 ps,
``u_distributor.dispatch_data[18]`` to ``u_column3.dist_data[18]`` -109.2 ps). 164 pins are over the 320 ps slew
limit at SS (median 336.7 ps), the worst 383.8 ps (``u_column2.u_credit/wire20823/A``); the ECO stage repairs on
this extraction.

Run by make from placement, 18:47
---------------------------------

The same flow, with the new tap balance (``flow/top_tree.tcl``: each leaf root's move sized by its own change of
miss per stage once it has stood on two taps, one stage a pass in the clock stage), ran by make in a checkout of
its own at eight threads: ``make top-clock`` from 18:47 (placement again, since the placement key now holds the wire
table, then scan, tree stage 18:53 to 19:10 and clock stage 19:11 to 20:37), then ``make top-route`` from 21:00.
That run also tried, at the end of each balance, every leaf root on the tap where it alone had missed least.

.. list-table::
   :header-rows: 1

   * - point
     - trial of 13:06 (older balance)
     - make run of 18:47
   * - tree stage, on the wire table's estimate: registers' mean / spread at SS
     - 1,071.6 / 349.8 ps
     - 1,037.4 / 221.3 ps
   * - tree stage: setup / hold at SS, hold at FF after repair
     - -156.6 / -35.6 / -55.0 ps
     - -51.2 / -2.2 / -12.7 ps
   * - tree stage: hold cells added
     - 8,535
     - 5,658
   * - clock stage, first extraction: mean / spread at SS, worst leaf
     - 839.1 / 267.5 ps, 89.1 ps
     - 828.5 / 186.5 ps, 57.8 ps
   * - clock stage, after the passes: mean / spread at SS
     - 866.1 / 216.9 ps
     - 851.0 / 155.6 ps
   * - mean / spread at FF
     - –
     - 423.6 / 103.6 ps
   * - worst leaf after the passes (mean of SS and FF)
     - 60.4 ps
     - 35.7 ps
   * - ``clock_tap_0`` to ``3`` at SS
     - 351.5, 331.2, 335.0, 330.6 ps
     - 323.7, 322.9, 326.9, 328.2 ps
   * - head buffers after foot buffers at SS
     - 43 to 50 ps
     - 44.6 to 49.9 ps

The clock stage's passes on the extraction left the worst leaf at 57.8, 35.7 and 58.5 ps, then 69.2 ps after the
third. The port leaves are set to the mean of all registers, and the other leaves' moves shifted that mean: leaf
``2 strip 9`` went from -49.1 to -82.1 ps at SS from pass 2 to pass 3 on the same tap. Each leaf root on its own best
tap missed by 112.9 ps (102.8 ps in the tree stage, against 47.2 for its best pass), so the second pass's taps were
taken back. The committed balance drops that step and gives the port leaves a pass of their own after the others;
it has not been run.

The route stage of that run (``make top-route``, 21:00 to 21:35) ended with no overflow, no guide above M7 and none in
a slice's obstruction (0 of 506,257), after two repair rounds (the second added 267 cells): setup -46.9 ps at SS
(TNS -238.8), hold +15.3 ps at SS and +14.8 ps at FF, on the data nets' estimate with the clock's extraction. Before
repair it read -137.1 ps and -17.8 ps at FF. Its worst path is again a distributor register into column 2's
registers (``u_distributor.dispatch_data[245]`` to ``u_column2.dist_data[245]``), with the launch clock at 845.0 ps
and the capture clock at 718.2 ps (derated): 127 ps of skew against it, where the clock stage had put the port leaves
within 50 ps of the mean on average. Its detailed route was not run.

On the clock stage's extraction (``clock_latency.rpt``) the slices' boundaries (clk pin plus the view's latency)
sit -13.1 to +46.3 ps from the registers' mean at SS and +42.7 to +86.3 ps at FF, the north row's 44 to 50 ps later
than the south row's. Columns 1 and 3 of the middle channel (98 registers each) sit +56.1 and +67.9 ps from the mean
at SS. After the root's 81.2 ps, the trunk's stages take 58.7 to 64.2 ps at SS, so the 50 ps aim is still missed.

ECO stage, final database and sign-off of the trial
---------------------------------------------------

The trial's detailed route went on outside make, eight threads, with the committed stage scripts
(``flow/top_eco.tcl``, and ``flow/final.tcl`` and ``flow/extract.tcl`` with the extraction in pieces):

- ECO stage (21:15 to 22:34) on the extraction in pieces: repair reached +2.4 ps of setup and +4.0 ps of hold at FF on
  the estimates of the changed nets; legalization took back 44 buffers that had moved more than 3 um; 209 cells
  added, 414 resized, 1,230 nets rerouted, and the incremental detailed route (1 h 0 min, peak 20.8 GB) ended with
  0 violations after 10,712, 544, 252 and 11.
- Final stage (22:34; again at 23:11 with the patch fix below): 54,561 cells and 1,034,629 fillers, 9,611 of the
  cells hold buffers (9,446 HB4, most from the tree stage); on its own extraction::

      slow: setup WNS -80.6 TNS -1497.9, hold WNS 7.0 TNS 0.0 ps
      fast: setup WNS 168.3 TNS 0.0, hold WNS -12.5 TNS -268.6 ps

Tap arrivals on that extraction (scratch session a corner, 22:41, late arrival with the SDC's derates, ps after
``clk``):

.. list-table::
   :header-rows: 1

   * - buffer
     - SS
     - TT
     - FF
   * - ``clock_root``
     - 81.7
     - 56.3
     - 41.9
   * - ``clock_tap_0`` to ``3``
     - 434.7, 379.4, 393.9, 393.8
     - 343.9, 293.0, 305.9, 305.7
     - 285.8, 240.0, 251.2, 250.9
   * - ``clock_foot_0`` to ``3``
     - 486.4, 436.7, 449.7, 449.4
     - 381.7, 335.2, 345.9, 345.8
     - 315.4, 273.2, 282.0, 282.1
   * - ``clock_head_0`` to ``3``
     - 532.0, 482.3, 495.8, 503.5
     - 423.6, 377.8, 389.9, 396.2
     - 353.2, 311.9, 322.3, 327.6
   * - registers: mean, spread
     - 981.0, 283.8
     - 724.4, 218.2
     - 573.5, 180.0

Column spreads at SS run from 33.2 ps (columns 1 and 3 of the middle channel, 98 registers each) to 214.3 ps
(column 2's strip, 2,804 registers). Against the clock stage's extraction of the clock nets alone, every trunk stage
is slower once the signal wires lie beside it: ``clock_tap_0`` 434.7 ps at SS against 351.5, the other taps 48 to
63 ps later, and the registers' mean 115 ps later (981.0 against 866.1 ps). The west half is the slowest, so column
0 sits about 40 ps after the others. Balancing on the clock nets alone therefore misses the coupling that the signal
route adds, and unevenly; that, not the tap passes, is now the largest error in the tree.

``signoff run signoff/shama_rtu.toml -j 7`` on that database from ``/work/top_a`` (22:40, every check but drc, which
ran beside it with ``--only drc``):

.. list-table::
   :header-rows: 1

   * - item
     - chain C, run of 05:16
     - second design, run of 22:40
   * - setup/func/SS
     - -88.8 ps, 147 endpoints
     - -80.6 ps, 82 endpoints (``u_ingress.read_place[4]`` to ``u_distributor.next_select[29]``, launch clock 1,020.2
       ps, capture 929.4 ps)
   * - hold/func/FF
     - -49.0 ps, 168 endpoints
     - -12.5 ps, 60 endpoints
   * - hold/func/SS, output hold
     - -6.6 ps; -8.0 ps at FF
     - pass
   * - port_skew/func SS / TT / FF
     - 87.2 / 72.0 / 61.5 ps
     - 62.8 / 47.1 / pass (110 and 4 of 559 over 46.85 ps)
   * - clock pin slew at TT
     - 197.1 ps, 1 pin over
     - 317 ps, 3 pins over (``u_distributor.next_select[21]``, behind the distributor's gated clock)
   * - slew/func SS / TT / FF
     - 72 / 55 / 56 pins over, 505.5 ps
     - 21 / 14 / 17 pins over, 345.7 ps (``clkbuf_leaf_2_u_distributor.next_clk/A``)
   * - lvs, routing
     - pass
     - fail: 3 shorts traced, 216 shorts and 89 spacing faults on M6 (below)

Every other check that reported passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, power, ir, parasitics, corners, sdc, constrained and exceptions. The
run itself was stopped by the kernel's out-of-memory killer at about 23:22, during its routing check, when the lvs
rerun, the ECO top's run and the drc run were going beside it on the same 47 GB, so it wrote no report and its
levels, goals, faults and record checks did not run; routing was judged in the rerun below. The lvs failure was ours: in the segmented final database the patches of the
re-encoded nets had lost their geometry, since the script had read a patch through ``getShape``, which gives an empty
box, and the shape check had skipped empty shapes. The script now reads each patch's offsets from the wire and stops
on any shape it cannot read; the final stage was run again at 23:11 (same figures), and lvs and routing were run
again on it (``--only lvs,routing``, 23:18 to 23:45). Both still fail, and the cause is in the layout:

::

    fail rules/Short/M6: 216 ... _02491_ and clock_trunk_east_feed_out at 593.556 21.840 um,
        _03735_ and clock_trunk_west_out at 171.897 21.968 um ...
    fail rules/Metal_Spacing/M6: 89 ... _00475_ and clock_trunk_west_out at 169.764 22.448 um ...
    fail shorts: 3 shorts: _02491_ to _03735_ to _03798_ to _05180_, clock_tap_3_out to column_data[319] ...

The signal route ran its M6 wires into the trunk's 0.544 um M6 wires, and neither the detailed route nor the ECO
stage's route reported a violation. The cause is traced in the next section. It also explains part of the trunk's
slowdown against the clock stage's extraction.

The ECO top, laid out on that database at 23:18 and judged at four cores (every check but drc), fails the same lvs
and routing items and is open on slack, clocks and electrical: setup -129.7 ps at SS, hold -10.7 ps at FF, port
registers 65.8 ps and 48.9 ps from the mean at SS and TT, 52 slew pins at SS (worst 449.9 ps at ``wire21851/A``).
Its layout is read from the base's DEF, which holds the router's encoding, so it was extracted as one shape a run
and the crossings missed again. ``eco/eco.mk`` now encodes the ECO top's runs in pieces after its layout, as the
base's final stage does (tried on that database at 23:50: 8,849 nets re-encoded, every shape unchanged); the ECO
top has not been judged again with it. The ECO top's run of 23:18 ended::

    SIGNOFF FAIL shama_rtu-eco (not signed off): 25 passed; failed: routing, lvs; open: slack, clocks, electrical,
    record; not applicable: antenna, rebuilt; not run: drc

The drc run (``--only drc``, 22:40 to 00:17, 912 of 4,560 windows) failed on the same trunk: 139 markers of
``M6.AUX.3`` (M6 may not bend) at y = 21.8 um, where the signal wires meet the trunk's M6, for example at
(245.84, 21.76) um. Every other judged rule passed.

Trunk held against the signal route, 2026-12-27
-----------------------------------------------

**Cause.** The detailed router reads the wires that a net already has at the layer's default width. It writes a
wire routed under a non-default rule as a path that carries the rule (the trunk's M6 segments are stored so in
the route stage's database: ``PATH M6``, ``RULE M6 w=544``), but when it reads a database back it passes over the
rule and gives each segment the layer's width, 0.032 um on M6. Patches (``RECT``) it reads at their full box. The
trunk, routed in the clock stage and kept in the route stage, was therefore a 0.032 um wire to the signal route,
which placed M6 wires within its real 0.544 um. This was read in the router's source as stored in the tool
library and in the route stage's database, and shown by the experiment below.

**Fix** (``flow/top_hold.tcl``, ``scripts/hold_wide_wires.py``). The detailed route and the ECO stage read their
database with the wide wires held: each segment wider than its layer's default gets a patch of its own box, as a
path of its own, recorded on the net (``held_wide_patches``). After the route the patches are taken out again,
each net's shapes are compared with those the hold found before the route (``scripts/compare_shapes.py``), and the
stage writes its database only then. Nothing downstream sees the patches. ``scripts/check_wide_clearance.py`` then
reads every other net's segments, patches and via boxes and every special wire beside each wide segment, and
stops the clock, detail and ECO stages on a short or on a gap under 0.072 um (the layer's spacing for wires over
0.032 um in the technology LEF). ``make test-flow-checks`` builds five small databases of the kit's technology
alone (``tests/cases/flow/wide_wires.py``) and sees the check fail on a short, on a 0.04 um gap and on a database
with no wide wire, and the hold fail on a held net, on a database with nothing to hold, on a patch that is
missing and on a release of a database that was never held.

**Experiment** (scratch script, 01:03 to 02:58, four threads each). The trial's route-stage database of 16:06 on
2026-12-26, with the guides kept only for the 1,947 nets that have a guide in x 277 to 330 um, y 17 to 27 um (the
west end of ``clock_trunk_centre_out``), detailed-routed for two iterations (``-droute_end_iter 1``):

.. list-table::
   :header-rows: 1

   * - database
     - router's markers after two iterations
     - of them on a trunk net
     - clearance check: shorts, gaps under 0.072 um
   * - as the route stage wrote it
     - 159
     - 0
     - 116, 45 (for example ``clock_trunk_centre_out`` and ``net35683`` at 277.004, 21.696 um)
   * - held
     - 158
     - 0
     - 0, 0

The same check on the trial's final database (segmented, 23:11 on 2026-12-26) reads 480 shorts and 191 gaps under
0.072 um against the wide segments, where sign-off's routing check counted 216 shorts and 89 spacing faults (it
counts markers, the check counts pairs of shapes).

**Held detailed route** (the trial's route-stage database of 16:06 on 2026-12-26, ``flow/top_detail.tcl`` at
6cd298e outside make from ``/work/top_a``, eight threads, 00:56 to 04:20 on 2026-12-27, with a four-thread scratch
run beside it for most of that time). The router ended with 0 violations after 36,334, 4,212, 2,430, 289, 124, 92,
74, 74, 22, 22 and 22, and no antenna violation. Its release stopped the stage: the router had rewritten
``clock_trunk_west_out`` in the tiles where a marker touched it (new M2 to M4 stubs at its buffers, x 54 to 167 um)
and left out that net's six patches, so that the later passes saw that net narrow again. Its wide segments were
unchanged. The release now accepts such a net, says so, and compares only the layers of the wide segments. It was
run again on the router's database (04:27): 49 patches taken out, the nine wide nets unchanged on M6 and M7, and
the clearance check read 24 shorts and 4 gaps under 0.072 um, all of them on ``clock_trunk_west_out`` (9 nets,
among them ``u_ingress.input_packet[85]``, ``packet_data[90]`` and ``clknet_leaf_12_u_distributor.next_clk``),
against 480 and 191 on the trial's final database. The detailed route now passes such faults on: the ECO stage
routes the named nets again against the held trunk and stops on its own check, and a final database straight
from a crowded detailed route is refused. The flow's extraction of this route (04:29) reads setup -122.4 ps at SS
and hold -19.6 ps at SS and -18.5 ps at FF (the trial's detailed route: -113.4, -16.7 and -17.0 ps).

On that extraction (``scripts/clock_report.tcl``, 04:33) the taps read 437.4, 383.6, 397.1 and 396.5 ps at SS, and
the registers 985.8 ps on average with a spread of 283.8 ps; the trial's final database on sign-off's extraction
read 434.7, 379.4, 393.9, 393.8 and 981.0 ps. So the trunk's slowdown against the clock nets extracted alone comes
from the signal wires beside it, not from the shorts. ``clock_tap_0``'s stage takes 129.5 ps where
``clock_tap_1``'s, from the same ``clock_trunk_west``, takes 75.7 ps: column 0's tap carries the slowest branch.

**ECO stage on the held route** (``flow/top_eco.tcl`` at e1b14c1 from 04:29, eight threads): the tap pass judged
the leaf roots at 89.3 ps from their targets at worst (mean of SS and FF, 30.6 ps a stage) and moved 12 of them,
52.6 ps at worst on the estimates of the 15 moved chain nets; 9 nets beside ``clock_trunk_west_out`` lose their
wires; three clock nets were split (``clknet_1_0_0_u_distributor.next_clk`` 345.7 ps at SS into 4 groups,
``clknet_1_1_0_u_distributor.next_clk`` 212.4 ps into 2, ``clknet_1_0_0_clock_leaf_0_strip_out`` 282.1 ps into 4;
10 buffers, legalized by at most 8.32 um); repair reached +2.6 ps of setup at SS and -4.9 ps of hold at FF on
estimates, with 305 cells added, 282 resized and 1,215 nets to route again. Its incremental detailed route ended
with 0 violations at 06:45 (11,674, 670, 353, 79, 15, 6, 5, 0), and the clearance check of the released database
read 0 shorts and 0 gaps under 0.072 um (none within the rule's 0.144 um either). **The stage still stopped**, on
the release's shape check: the router had again rewritten ``clock_trunk_west_out``, and this time ripped up six of
its wide M6 segments, x 167.0 to 276.8 um (from ``clock_trunk_west`` towards ``clock_tap_1``), and routed that
part again as plain wire, leaving two wide M6 shapes from 165.8 to 192.1 um; 45.4 um2 of the net's M6 differ::

    hold wide wires: clock_trunk_west_out was rewritten by the router, 6 of its 6 patches gone
    FAIL compare shapes: clock_trunk_west_out differs on M6 by 45373952 dbu2

So no ECO-stage database, final database or sign-off run came of the held route in this session; the database as
released is kept for a look (``eco_released.odb`` in that work tree). The patches keep the signal wires off the
trunk, but they do not keep the router off the trunk's own wires. The next attempt must take the wide nets out of
the router's hands for the signal route: as special nets with their shapes as special wires, which the router
never routes (it reads special wires at their own width), converted back afterwards; or under the FIXED wire
type, which the router's own queue refuses to rip up, though the rip-up from markers does not look at it in the
source as stored.

Why the router rips up a net without guides, as read in its source as stored in the tool library: a marker that
touches a net puts the net's figures in that tile up for rip-up (``initRipUpNetsFromMarkers``), guides or not;
the router's queue (``canRipup``) refuses a net under the FIXED wire type. Neither way out was tried.

Layout of the tree
------------------

``shama_rtu_clock_tree.png`` is the clock stage's own picture of the clock wiring (``clock_tree.png``), with the
four risers over the south row and the ports at the south edge, the clock ports at its middle.

.. image:: shama_rtu_clock_tree.png

What was not run or not met
---------------------------

- The trunk's 50 ps a stage, the 0.85 ns register arrival (866.1 ps at SS on the extraction) and port registers
  within 46.85 ps of the mean are not met on the clock stage's extraction.
- TT was not timed in the flow. The unshared clock path of the worst cross-column path and the hold cells among the
  1,665 cells that the route stage added were not counted, and the new top was not signed off.
- The clock stage's passes were run from its first route by a copy of the stage's script that starts from that
  route's database, outside make. The stage run from the tree stage by make has not been run whole.
- The committed tree stage differs from the one of this trial (13:35) in two ways, and has not been run since:
  its balance now judges the taps of its last pass too, and it reads the wire table where the trial read a
  provisional M7 figure.

What the figures point to next: the trunk needs repeaters closer than 111 um, since the wide rule does not shorten
a stage in this extraction; the north row needs the riser's 45 ps in its own branch, or the south row's branch
needs it too; and the tap passes should keep each leaf root's best judged tap rather than a whole pass's taps,
since one leaf's move shifts its neighbours on the chain.
