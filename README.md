Shama-RTU
=========

Shama-RTU is the relation transform cluster of a graph inference accelerator. It runs one layer of a
relational graph network in aggregate-first order: neighbor features arrive over a credit-based link,
are summed per destination and relation type in eight hardened slices, each type's weight matrix is
applied once per destination, and the slices' outputs are added and requantized into one 256-bit result
per destination. It is built in ASAP7 for 1.067 GHz at the SS corner (0.63 V, 100 C), with 72
`fakeram7_64x256` SRAMs.

![routed slice](runs/rtu_slice_final.png)

The routed slice (final database of 05:50 on 2026-12-24, `make slice-gds` at b7216af), cells coloured by unit,
SRAMs in grey. The routed top (chain C, final database of 18:05 on 2026-12-25) is in `runs/shama_rtu_final.png`, and
the clock wiring of the second clock design (clock stage of 2026-12-26) in `runs/shama_rtu_clock_tree.png`.

Release 1.0
-----------

Release 1.0 is the commit whose message begins "Release 1.0". **The design is not signed off**: the top misses
setup, hold, port-register skew and slew, which stay open. Its figures come from
the release run, `make signoff` of commit 0a34bab in a clean checkout from 03:32 to 05:37 on 2026-12-26, and from
the two top sign-off runs that followed it at 5884eff from 05:16, after two faults of the Makefile had stopped them
in the release run (record *Release sign-off, 2026-12-26*).

Closed:

- `rtu_slice` is signed off: SIGNOFF PASS, 28 checks, in the release run.
- `rtu_slice-eco`, the ECO revision's slice, is signed off: SIGNOFF PASS, 31 checks, in the release run, with 64 of
  the 150 cells that the ECO may add or move.
- Every own script of the release run passes except flat timing: scan shift of every chain at both levels, the
  four-state reset run, the stall reserve, the ECO trial and cell count, the ungrouped cases, the scan-input proof,
  the IR split and the hand-off of both revisions.
- The release's slice runs timed `shift` without the registers behind clock gates, since the shift SDC held
  `test_mode` at its port. With the shift SDCs of 2026-12-27 both slices pass again with those registers timed
  (below, and record *Shift timing through the clock gates, 2026-12-27*).
- RTL freeze is declared at commit 33869ac (the revised merge pipeline). After it an RTL change needs a reason from
  a report, a review or a failing test.

Open, each a row of `signoff/pending` with its figure:

- `shama_rtu:slack`, `shama_rtu:clocks`, `shama_rtu:electrical`: open, with chain C's figures as the best so far.
  The first trunk's four tree attempts count as one approach, and the second clock design is under way (below).
  The top's run of 05:16 ended
  `SIGNOFF OPEN shama_rtu (not signed off): 26 passed; open: slack, clocks, electrical, record`, and it passes
  drc, lvs, routing, ir, grid, power, levels and every function check.
- `shama_rtu:record`: no recorded figures for the top, since its run does not pass.
- `shama_rtu-eco:slack`, `clocks`, `electrical`, `record`: the ECO top keeps the base top's layout and tree, and
  carries its misses. Its run of 06:15 (`make eco-signoff-top` at 5884eff, the first was stopped at 05:44
  when the machine ran out of memory) ended `SIGNOFF OPEN shama_rtu-eco (not signed off): 28 passed; open: slack,
  clocks, electrical, record` at 07:49.
- `flat_timing`: flat timing across the hierarchy misses at the top and across the slices' edges.
- `wire_estimate`: the wire table's estimate check misses the extraction by more than 10%.

Timing through an SRAM rests on its typical-only view, so it is an estimate.

After release 1.0
-----------------

The flow now builds the top with its second clock design (doc/plan.rst, section Clocks): `clk`, `scan_clk` and the
root mux at the middle of the south edge, an H-tree on M6 to one tap a column, and a clock stage
(`flow/top_clock.tcl`, `make top-clock`) that routes and extracts the clock nets before the signal route and sets
the taps on that extraction. **That top is not signed off.** Its trial (a checkout of its own, clock stage from a
copy of the stage's script, later stages outside make) ran to a final database, and its sign-off run of 22:40 on
2026-12-26 (every check but drc) gave setup -80.6 ps at SS, hold -12.5 ps at FF, port registers 62.8 ps from the
mean at SS and 47.1 ps at TT (limit 46.85), 21 slew pins, against chain C's -88.8 ps, -49.0 ps, 87.2 / 72.0 ps and 72
pins (record *Top clock tree, second design*). Its lvs and routing checks fail: the signal route ran into the wide
M6 trunk (216 shorts), which the router did not report, so that layout cannot be signed off as it stands.
The release figures above are still chain C's, built by the release commit. Also since the release:

- The shorts' cause: the detailed router reads a routed net's wires at the layer's default width, whatever rule
  they were routed under, and so saw the 0.544 um trunk as a 0.032 um wire. The detailed route and the ECO stage
  now read the top with each wide segment held by a patch of its own box, taken out again before the database is
  written (`flow/top_hold.tcl`, `scripts/hold_wide_wires.py`), and the flow's own clearance check
  (`scripts/check_wide_clearance.py`) looks at every shape beside the wide wires after the clock, detail and ECO
  stages. In a two-pass trial on one window the held route left 0 shorts where the plain one left 116; the held
  detailed route of the trial's top left 24 shorts on one trunk net that the router had rewritten, and the ECO
  stage, which routes those nets again, ended with 0 shorts and gaps. The router still rips up the trunk's own
  wires where a marker touches them: in the ECO stage it rerouted 45.4 um2 of `clock_trunk_west_out`'s M6, and the
  release's shape check refused that layout, so the held route has no final database and no sign-off run yet
  (record *Top clock tree, second design*, section *Trunk held against the signal route*).
- The ECO stage sets the taps a last time on the detailed route's extraction (at most one stage a leaf root) and
  splits clock nets below the tree stage's cells that read over 200 ps of slew at SS, among them the distributor's
  gated clock (346 ps on one BUFx16f driving 25 loads over 188 um).

- The top's extraction encodes every straight wire run in pieces of at most 10 um before it extracts
  (`flow/extract.tcl`, `scripts/segment_wires.py`), and the final stage keeps that encoding as the top's final
  database, so sign-off extracts it too. Sign-off's extraction gives a wire shape one resistor with its coupling on
  one node; the same shapes in pieces read the worst crossing at 362.9 ps of slew instead of 505.5. The shapes, DEF
  and GDS are the router's, which `scripts/compare_shapes.py` checks at every extraction (record *Top wire RC
  correlation*, section Segments).
- The tap balance sizes each leaf root's move by its own change per stage; the make run of 18:47 put the registers
  851.0 ps after `clk` at SS with a spread of 155.6 ps on the clock's extraction. The committed clock stage gives the
  port leaves a pass of their own; that version has not been run.
- In `make signoff` the ECO top's sign-off run now goes beside the base top's, in a lane of its own.
- Sign-off's shift SDCs no longer hold `test_mode` at its port, where it also drives every clock gate's SE pin and
  the kit's gate then passes no clock in OpenSTA. The slice leaves it free, and the top holds it on the root mux's
  inputs and the slices' pins. `make mode-sdc-test` (CI step `mode-sdc`) reads every mode SDC and fails on an
  unconstrained endpoint, as the old shift SDCs did (9,779 in the slice, 6,757 at the top). The slice rebuilt from
  an empty build and its whole run of 13:59 on 2026-12-27 (2b28f93, `--record`) ended `SIGNOFF PASS rtu_slice: 28
  passed`, shift hold +16.9 ps at SS and +0.9 ps at FF. The ECO slice's run of 15:38 (04cb4fd, `--record`) ended
  `SIGNOFF PASS rtu_slice-eco: 30 passed`, shift hold +19.4 ps at SS and +5.1 ps at FF. Neither layout changed.
  Runs without `--record` from 16:11 at d9c8881 compared those figures: `SIGNOFF PASS rtu_slice: 29 passed` and
  `SIGNOFF PASS rtu_slice-eco: 31 passed`. The
  tops have not been timed in `shift` with these SDCs, since no routed top of the present flow exists (record
  *Shift timing through the clock gates, 2026-12-27*).
- The hand-off SDCs stand alone, one a level, mode and corner, and `make handoff-sdc-test` reads every one cleanly
  in a plain OpenSTA session (run of 15:17 on 2026-12-26). The two top mode SDCs gained a budget on the stopped
  clock port, and sign-off's sdc, constrained and exceptions checks pass with them.
- The wire table of the routed top (`flow/shama_rtu/wire_rc.tcl`) is read by every top stage, but its estimate check
  fails (17 of 42 trunk and 23 of 40 slew figures more than 10% off the extraction in pieces).
- The north row's slew misses were read on the extraction (record *Top: north row buses over the south row*); with
  the extraction in pieces two of the 40 crossings still missed on chain C. The trial's 21 misses at SS are led by the distributor's gated clock leaves (up to 345.7 ps) and a group of strip gates at 331 to 340 ps.
- The limits carry the die-area goals of the locked limits (44,630 um2 a slice, 447,540 um2 at the top).

Targets
-------

| target (specification) | measured | run and commit |
|---|---|---|
| clk 1.067 GHz at SS, 28 ps setup uncertainty, 5% OCV | slice +48.6 ps, ECO slice +50.5 ps; top -88.8 ps in func, distributor to column 3 (264 ps of clock skew against the path), open | release run, 0a34bab, and slice runs of 13:59 and 15:38 on 2026-12-27; top run of 05:16 on 2026-12-26, 5884eff |
| hold at FF, 8 ps uncertainty | slice +0.9 ps, ECO slice +5.1 ps, in func and in shift with every gated register timed; top -49.0 ps at FF, -6.6 ps at SS, output hold -8.0 ps at FF in func, open, and shift not timed with test_mode free at the gates | slice run of 13:59 on 2026-12-27, 2b28f93, and ECO slice run of 15:38, 04cb4fd; top run of 05:16 on 2026-12-26, 5884eff |
| a destination every 2048 / MACS cycles | 171 cycles at MACS 12, (171 - 1) x 12 = 2040, goal 2047 | bench `test=workload` in the release run, 0a34bab |
| one edge per cycle | 100% of cycles accept a packet | bench `test=workload` in the release run, 0a34bab |
| 27,000 cells a slice, 17,000 at the top, 230,000 in the cluster (estimates) | slice 47,437 synthesized, 56,624 placed and routed; top 27,699 synthesized, 50,863 routed; cluster 503,855 placed cells (8 x 56,624 + 50,863), more than twice the estimate, since ASAP7's scan flop has only an inverted output and the revised merge pipeline added run data registers (plan, section Sizes); the plan corrects the estimates to 48,500 and 27,000 | release run (synthesized), 0a34bab; `make slice-gds` at b7216af (05:52 on 2026-12-24); `make check-top-final` on chain C (18:20 on 2026-12-25) |
| SLVT at most 28% of cells | slice 15.1% routed; top 5.8% routed (2,965 of 50,863 cells) | `make slice-gds` at b7216af (05:52 on 2026-12-24); `make check-top-final` on chain C (18:20 on 2026-12-25) |
| slices near-square at 52%, M1-M6 | 210.82 x 211.68 um (0.996), 54.1% routed with the SRAMs | 06:29 slice run on 2026-12-24 |
| top twice as wide as tall, channels at most 12 um, M1-M7 | 946.08 x 473.04 um (2.000), 10.8 um channels on the frozen slice outline, routing on M2 to M7, 570 pins on the south edge | `make check-top-final` on chain C (18:20 on 2026-12-25) |
| zero overflow on every layer before detailed routing | slice: 0 on M1 to M6, no guide over an SRAM, no router marker. Top: 0 on every layer, no guide inside a slice's obstruction (0 of 564,476), 0 router violations after the detailed and the ECO route | `make slice-gds` at b7216af; chain C's `make top-gds` (61bc235, ECO stage ecf8f4e), rebuilt at 1571314 from 01:58 on 2026-12-26 |
| at most 8 chains a slice, 4 at the top | slice: 8 chains of 1,605 to 1,612 flops stitched by clock leaf, shifted at 100 MHz; top: 4 chains of 28,506 to 28,508 flops shifted through the slices' final netlists | `scan-sim-final` and `scan-sim-top` in the release run, 0a34bab |
| stall endpoints keep 150 ps at SS (review DR-8, DR-16) | 770 endpoints, worst +191.2 ps (ECO slice +190.8 ps); ECO trial of 58 cells with no base cell moved | `stall-final`, `eco-trial` and `eco` in the release run, 0a34bab |
| static IR drop 2.5% per rail (slice 1.0%, top 1.5%) | slice 0.708% (VDD), 0.693% (VSS), fed at the top's M7 strap crossings; top 0.907% (VDD), 0.716% (VSS) with straps at each column's middle; split 1.616% of 2.5% | release run, 0a34bab; top run of 05:16, 5884eff |
| ECO: at most 150 cells added or moved, macros and tree frozen, flops on existing leaves and chains | 63 added, 0 moved, 1 resized (64), 0 new flops, 9 macros and 1,716 tree cells unchanged, 8 chains shifted on the ECO netlist | `eco` in the release run, 0a34bab |
| every wide port on the south edge in bit order | held by `scripts/check_floorplan.tcl` on both placed levels | `make ci`, `make check-flow` |
| no control output unknown after reset | the four-state RTL run passes after each reset input | `reset-sim` in the release run, 0a34bab, and `make ci` |

Layout of the repository
------------------------

| folder | content |
|---|---|
| `rtl/` | hand-written Verilog, one module per file |
| `sim/` | the simulation model of `fakeram7_64x256` |
| `tb/`, `tests/cases/` | the self-checking bench and its cases, generated by `model/gen_cases.py` |
| `model/` | reference model, case generator, Murphi models |
| `constraints/` | SDC of each level: the flow's, and sign-off's `func` and `shift` |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages |
| `scripts/` | our own checks: floorplan, pins, scan chains and shift simulation, SLVT share, stall reserve, hold buffers by class, flat timing, IR split, four-state reset run |
| `signoff/` | sign-off configurations, the specification's limits, `pending` |
| `doc/` | interface specification, plan, design review, model checking, integration notes |
| `runs/` | the run table, run records and layout pictures |

Tools
-----

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, KLayout, Verilator, Icarus Verilog, Python 3 and, for
`make model` only, the Debian package `rumur`.

Commands
--------

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels, the slice through placement with its checks and their failure cases, the four-state reset run, early sign-off of both levels, and the mode SDC read test with its failing cases |
| `make slice`, `make top` | synthesis, floorplan, macros, pins, power grid and placement of each level, with the timing report |
| `make slice-gds`, `make slice-views` | the slice's scan, clock tree, global and detailed route, final database and GDS; its abstract LEF and Liberty views, one corner a session |
| `make top-cts`, `make top-clock`, `make top-route`, `make top-detail`, `make top-eco`, `make top-gds` | the top's scan, clock tree, clock route with the taps set on its extraction, global route, detailed route, ECO stage on the extracted route, final database and GDS (the final database is made from the ECO stage while `TOP_FINAL_SOURCE = eco`, its default, and straight from the detailed route with `TOP_FINAL_SOURCE=detail`); `make check-guides-broken` shows the route stage's guide check failing on one guide added over a slice |
| `make eco`, `make eco-top-gds`, `make eco-signoff-top` | the ECO revision: patched RTL and bench, synthesis, the window compare built on the routed base slice, GDS, views, cell count, stall reserve, scan shift, ungrouped cases and the slice's sign-off run; the top's ECO database (the base top's layout on the ECO slice's abstract) and GDS, and its sign-off run |
| `make handoff-slice`, `make handoff-top`, `make eco-handoff` | GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and one stand-alone SDC a mode and corner of each level under `build/handoff`, and of the ECO revision's levels under `build/handoff/eco`; `make handoff-sdc-test` and `make eco-handoff-sdc-test` read each SDC in a plain OpenSTA session, and `make handoff-sdc-test-fails` shows that test failing on its cases; `make mode-sdc-test` reads sign-off's mode SDCs in the same session on the synthesized netlists (`MODE_SDC_STAGE=final`: the final ones), and `make mode-sdc-test-fails` shows it failing on the old shift SDCs |
| `make wire-correlation`, `make wire-estimate-check` | the wire table fitted on the routed top against its sign-off extraction, and the estimates of the trunk stages and the worst slew nets against that extraction |
| `make signoff` | every level from a clean checkout, the sign-off command on both levels of both revisions, our own checks and the hand-off of both revisions, in three lanes (the top, the ECO top beside it, and the slice's steps; `SIGNOFF_JOBS`) in the order of their results, each logged in `build/signoff/steps`; the last line counts the steps that failed |
| `make check-flow` | floorplan, pin, scan, SLVT and stall-reserve checks on both placed levels |
| `make scan-sim-slice`, `make scan-sim-top`, `make flat-timing`, `make reset-sim`, `make stall-final`, `make check-scan-in-path`, `make eco-trial`, `make ir-split` | our own checks: scan shift simulation of each level, flat timing across the hierarchy, four-state reset run, stall reserve on the routed slice, the proof behind the top's cut scan_in paths, ECO trial placement, IR split |
| `make pictures` | layout pictures of the placed levels |
| `make model` | Murphi models of the link and the slice pipeline (outside CI) |

Every stage writes its database under `build/`, and reruns only when the content of its inputs changes.
