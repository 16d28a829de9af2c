Shama-RTU
=========

Shama-RTU is the relation transform cluster of a graph inference accelerator. It runs one layer of a
relational graph network in aggregate-first order: neighbor features arrive over a credit-based link,
are summed per destination and relation type in eight hardened slices, each type's weight matrix is
applied once per destination, and the slices' outputs are added and requantized into one 256-bit result
per destination. It is built in ASAP7 for 1.067 GHz at the SS corner (0.63 V, 100 C), with 72
`fakeram7_64x256` SRAMs.

![routed slice](runs/rtu_slice_final.png)

The routed slice of 05:52 UTC on 2026-12-24 (`make slice-gds`), cells coloured by unit, SRAMs in grey. The routed top of 18:05 on 2026-12-25 is `runs/shama_rtu_final.png`.

**Not signed off.** The slice `rtu_slice` is signed off: its whole `signoff run` with `--record` of 16:22 on
2026-12-25 (the 05:52 database of 2026-12-24, feed points regenerated from the current top) ends in SIGNOFF PASS (27
checks passed), and its figures are in `runs/signoff.csv`. The top `shama_rtu` was built again through the ECO stage
(chain C, 2026-12-25: `make top-gds` from 14:13, final database at 18:05; record *Top closure, 2026-12-25*, sections Chain C and Chain C's ECO stage and final database), with one VDD and
one VSS M7 strap at the middle of each column and repeaters on the trunk's long wires. Its detailed route and the
ECO's incremental route end with no violations, and the global route had no overflow and no guide inside a slice's
obstruction. Its whole run of 18:20 passes ir (0.91%, was 3.41%), grid, lvs, routing, power, placement, parasitics,
sdc, constrained, exceptions, crossings, macros and every function check, and is open on slack (setup -88.8 ps at
SS, hold -49.0 ps at FF, output hold -8.0 ps), clocks (port registers 87.2 ps from the mean, one clock pin over
60 ps) and electrical (72 slew misses on the north row's bus nets), as listed in `signoff/pending`; it also passes drc, and the IR split
(slice 0.708%, top 0.907%, 1.616% of 2.5%) passes. So the cluster is not signed off. A balance of the top's clock
tree on its extracted route, in the ECO stage (2026-12-25 20:31 to 2026-12-26 00:20, record *Top closure, 2026-12-25*, section ECO stage with the clock balance), lined
the slices' clk pins up (41.1 ps apart at SS, were 258.3 ps) but came out worse on the final extraction (setup
-100.6 ps, hold -88.8 ps at SS); it is switched off, and the ECO stage without it was run again from the same
detailed route (from 00:25 on 2026-12-26) to give back that database; it was stopped in its detailed route at
01:43, so every top figure here is that of chain C's 18:05 database.
The ECO revision's slice (`rtu_slice-eco`, note *ECO revision*) is built on the routed base with 63 added cells and one
resized, no base cell moved, and routed whole on its guides; its whole run of 22:35 with `--record` ends in SIGNOFF PASS
(30 checks passed, figures in `runs/signoff.csv`, record *ECO window compare: patch, bench and layout on the routed slice*, section Not run or not checked), and so does its run with `--record`
of 21:42 on 2026-12-25 on the regenerated feed points (30 passed, drop 0.708%, *Runs*, section ECO revision of the slice). The top's
ECO revision (`shama_rtu-eco`) waits for the base top. Every open item is in `signoff/pending`. RTL freeze is declared at commit 33869ac (the revised merge pipeline); after it
an RTL change needs a reason from a report, a review or a failing test. Figures come from the runs named in
the run table *Runs* and the records beside it, at the UTC times given (2026-12-23 up to midnight, 2026-12-24 after it,
2026-12-25 where a record says so, and 2026-12-26 where it names that day).
Timing through an SRAM rests on its typical-only view, so it is an estimate.

Targets
-------

| target (specification) | measured | run |
|---|---|---|
| clk 1.067 GHz at SS, 28 ps setup uncertainty, 5% OCV | slice routed: +48.6 ps at SS; top routed: -88.8 ps at SS in func, distributor to column 3 (264 ps of clock skew against the path), open | 2026-12-25 16:22 whole `signoff run` of the slice; 2026-12-25 18:20 whole `signoff run` of the top on the 18:05 database (record *Top closure, 2026-12-25*, section Whole run of 18:20) |
| hold at FF, 8 ps uncertainty | slice routed: +0.9 ps at FF, +16.9 ps at SS, func and shift; top routed: -49.0 ps at FF, -6.6 ps at SS, output hold -8.0 ps at FF, open | 2026-12-25 16:22 whole run of the slice; 2026-12-25 18:20 whole run of the top |
| a destination every 2048 / MACS cycles | 171 cycles at MACS 12, rounded up from the mean: (171 - 1) x 12 = 2040, goal 2047 | bench run `test=workload` in the 06:29 slice run |
| one edge per cycle | 100% of cycles accept a packet | bench run `test=workload` |
| 27,000 cells a slice, 17,000 at the top (estimates) | slice 47,437 synthesized, 56,624 placed; the plan corrects the estimates to 48,500 and 27,000 | 06:29 slice run |
| SLVT at most 28% of cells | slice 15.1% routed; top 5.8% routed (2,965 of 50,863 cells) | 05:52 `make slice-gds` (`scripts/slvt_share.tcl`); 2026-12-25 18:20 `make check-top-final` |
| slices near-square at 52%, M1-M6 | 210.82 x 211.68 um (0.996), 54.1% routed with the SRAMs | 06:29 slice run |
| top twice as wide as tall, channels at most 12 um, M1-M7 | routed at 946.08 x 473.04 um (2.000) with 10.8 um channels on the frozen slice outline, routing on M2 to M7, 570 pins checked | 2026-12-25 18:20 `make check-top-final` on the 18:05 final database |
| zero overflow on every layer before detailed routing | slice: 0 on M1 to M6, no guide over an SRAM; detailed route ends with no marker. Top: 0 on every layer, no guide inside a slice's obstruction (0 of 564,476); detailed route and the ECO's route end with 0 violations | 05:52 `make slice-gds`; 2026-12-25 14:13 `make top-gds` (chain C, record *Top closure, 2026-12-25*, section Chain C) |
| at most 8 chains a slice, 4 at the top | slice: 8 chains of 1,605 to 1,612 flops, stitched by clock leaf, shifted at 100 MHz; top: 4 chains of 28,506 to 28,508 flops shifted through the slices' final netlists on the routed top's final database | 06:04 `make scan-sim-final`; 2026-12-25 18:24 `make scan-sim-top` |
| stall endpoints keep 150 ps at SS (review DR-8, DR-16) | 770 endpoints, worst +191.2 ps on the routed slice's extraction; ECO trial of 58 cells fits with no base cell moved | 05:56 `make stall-final`, 05:58 `make eco-trial` |
| static IR drop 2.5% per rail (slice 1.0%, top 1.5%) | slice 0.71%, fed at the top's M7 strap crossings; routed top 0.91% (VDD) and 0.72% (VSS) with straps at each column's middle (was 3.41% at the slices' supply nodes) | 2026-12-25 16:22 slice run; 2026-12-25 18:20 whole run of the top |
| every wide port on the south edge in bit order | held by `scripts/check_floorplan.tcl` on both placed levels | `make ci`, `make check-flow` |
| no control output unknown after reset | four-state RTL run passes after each reset input | `make reset-sim` in `make ci` |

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
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels, the slice through placement with its checks and their failure cases, the four-state reset run, and early sign-off of both levels |
| `make slice`, `make top` | synthesis, floorplan, macros, pins, power grid and placement of each level, with the timing report |
| `make slice-gds`, `make slice-views` | the slice's scan, clock tree, global and detailed route, final database and GDS; its abstract LEF and Liberty views, one corner a session |
| `make top-cts`, `make top-route`, `make top-detail`, `make top-eco`, `make top-gds` | the top's scan, clock tree, global route, detailed route, ECO stage on the extracted route, final database and GDS (the final database is made from the ECO stage while `TOP_FINAL_SOURCE = eco`, its default, and straight from the detailed route with `TOP_FINAL_SOURCE=detail`); `make check-guides-broken` shows the route stage's guide check failing on one guide added over a slice |
| `make eco`, `make eco-top-gds`, `make eco-signoff-top` | the ECO revision: patched RTL and bench, synthesis, the window compare built on the routed base slice, GDS, views, cell count, stall reserve, scan shift, ungrouped cases and the slice's sign-off run; the top's ECO database (the base top's layout on the ECO slice's abstract) and GDS, and its sign-off run |
| `make handoff-slice`, `make handoff-top`, `make eco-handoff` | GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and mode SDCs of each level under `build/handoff`, and of the ECO revision's levels under `build/handoff/eco` |
| `make signoff` | every level from a clean checkout, the sign-off command on both levels of both revisions, our own checks and the hand-off of both revisions, two steps at a time in the order of their results (`SIGNOFF_JOBS`), each logged in `build/signoff/steps`; the last line counts the steps that failed |
| `make check-flow` | floorplan, pin, scan, SLVT and stall-reserve checks on both placed levels |
| `make scan-sim-slice`, `make scan-sim-top`, `make flat-timing`, `make reset-sim`, `make stall-final`, `make check-scan-in-path`, `make eco-trial`, `make ir-split` | our own checks: scan shift simulation of each level, flat timing across the hierarchy, four-state reset run, stall reserve on the routed slice, the proof behind the top's cut scan_in paths, ECO trial placement, IR split |
| `make pictures` | layout pictures of the placed levels |
| `make model` | Murphi models of the link and the slice pipeline (outside CI) |

Every stage writes its database under `build/`, and reruns only when the content of its inputs changes.
