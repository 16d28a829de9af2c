Flat timing, the top's scan shift and the IR split: first runs
==============================================================

The top is not routed yet, so none of these runs judges the design. They were made to bring up the three checks
of our own that cross the hierarchy (``make flat-timing``, ``make scan-sim-top`` and ``make ir-split``) and to see
each of them fail on a bad input. Times are UTC on 2026-12-24. The slice inputs were fixed copies of the routed
slice of 02:15 (``6_final.v``, ``6_final.spef``, ``6_final.odb`` and its views of 02:18 to 02:20), because
build/rtu_slice was being rebuilt at the same time. Every tool ran with three threads (``sta -threads 3``,
``openroad -threads 3``, ``verilator -j 3``).

Flat timing
-----------

scripts/flat_timing.tcl runs in OpenSTA, one session for each mode and corner (flow/flat.mk). It reads the SS or
FF Liberty of the cells and the typical-only ``fakeram7_64x256`` view, the slice's netlist as module ``rtu_slice``
and the top's netlist, and links with black boxes refused. It then reads the top's SPEF and the slice's SPEF once
for each ``u_slice`` instance (``read_spef -path``), the mode's sign-off SDC with propagated clocks, and the slice's
10% derate on the SRAM cells. Paths are sorted into three classes by ``group_path``: inside one slice, top only
(top cells and ports at both ends), and the rest, which cross a slice's edge. The run fails on a missing input, any
warning while reading or linking, a loaded driver without parasitics, a dirty ``check_setup``, and negative slack
(setup at SS, hold at SS and FF).

We met four faults on the way, and each is fixed in the script:

- The order of the SPEF reads matters. Read after a slice's SPEF, the top's SPEF replaces the slice's part of every
  net that crosses the edge. In a two-cell case the load inside the block fell from 51.5 fF to 1.0 fF, and on the
  placed top with an estimated SPEF 1,945 drivers read as partly annotated. The top's SPEF is now read first, which
  gave 0. The SPEFs are not read again after the SDC, since this OpenSTA times a later ``set_load`` correctly.
- OpenSTA passes no clock through an ICG whose SE is held at 1. The first shift sessions (05:03 ``make
  flat-timing``) stopped on ``Warning: There are 156777 unconstrained endpoints``. In shift the script now holds
  test_mode and scan_en at their loads rather than at the ports, holds the gates' SE at 0, and turns off their ENA
  checks, which SE at 1 turns off in the cell's own conditions. The next shift session held 90,650 loads and 574
  gates and had no unconstrained endpoint.
- ``check_setup`` lists the other mode's clock port (scan_clk in func) as an input without a delay. It reaches no
  register behind the root mux, so that port alone is let through, with test_mode and scan_en in shift.
- The path groups ``path delay`` and ``gated clock`` hold a space, and ``report_checks -path_group`` took them as two
  unknown groups (``Warning 527``) and reported every group. Names are now passed as lists, and a warning in the
  reports fails the run.

The runs below are development runs (``FLAT_DEVELOPMENT_ODB``), on the netlist of the placed top
(top_build/shama_rtu/place.odb of 05:11, no scan, no clock tree) and without a top SPEF, so they end as FAIL or at
best PARTIAL. The clock reaches the slices and the top's flops over one unbuffered net (6.2 ns of network delay at
SS), which explains nearly every figure. They show that the whole cluster links (34,497 top cells and 8 slices,
460,433 cells), that every slice driver is annotated, and what a session costs: 7 to 10 minutes, two of them for
the eight slice SPEFs, and about 3 GB. The four sessions took 30 min 35 s.

.. list-table:: Development run, 05:55 ``make flat-timing FLAT_DEVELOPMENT_ODB=...`` (ps)
   :header-rows: 1

   * - mode, corner, check
     - inside WNS
     - crossing WNS
     - top WNS
     - violators (inside, crossing, top)
   * - func SS setup
     - -252.5
     - -2,015.8
     - -2,669.5
     - 13,784, 2,918, 3,295
   * - func SS hold
     - -304.3
     - -2,067.0
     - -1,817.9
     - 35,192, 300, 8,433
   * - func FF hold
     - -73.5
     - -788.0
     - -599.1
     - 13,136, 28, 7,185
   * - shift SS setup
     - +8,810.5
     - +1,718.1
     - +922.2
     - 0, 0, 0
   * - shift SS hold
     - -304.3
     - -2,153.4
     - -1,817.9
     - 34,984, 300, 8,433
   * - shift FF hold
     - -73.5
     - -835.1
     - -646.3
     - 13,136, 28, 7,185

Inside the slices the worst hold at FF is the scan input of ``u_scheduler/bank_address[19]``, the endpoint that
misses by 8.2 ps in the slice's own sign-off run. Here it reads -73.5 ps because the slices' clock pins see the
unbuffered top net.

One session was also run without the development switch (05:47, func at SS, outside make), on the same placed netlist with a top
SPEF estimated by ``estimate_parasitics -placement -spef_file`` (build/flat/estimate). Every loaded driver was then
annotated (0 partly), so the full path of the script is exercised before the routed top exists. Its timing is
meaningless for the same reason as above.

``make test-flat-timing`` runs three broken inputs, each through a real session, and all three fail (05:54, 36 s,
and again at 06:30 on the final script):

- no slice SPEF: ``FAIL no slice SPEF 'build/flat/cases/none.spef'``
- a slice netlist with an unknown cell: ``FAIL link_design: Warning 199: ... module INVx1_ASAP7_75t_Q not found``
  and ``FAIL shama_rtu did not link``
- a top SPEF with a net that the netlist lacks and a line that does not parse:
  ``Warning 1650: ... net no_such_net not found`` and ``Error: 1670 ... syntax error``

Scan shift through the top
--------------------------

scripts/scan_shift_sim.py traces the top's four cluster chains through every slice instance, using the chain table
of the slice's own trace (``--trace-only``, 14 s on the slice), and shifts a pattern through them with the slice's
final netlist for every instance. The first build did not finish:

- Verilator flattened the eight slices into one model and was still elaborating after the step's 600 s time-out.
  ``verilator_bin`` also ran on alone after the time-out, because only its wrapper script was killed. Each step
  now runs in a process group of its own, and a time-out ends the group.
- A ``no_inline`` setting for ``rtu_slice`` did not help (``--lint-only`` still ran past 25 minutes).
  ``--hierarchical`` built in 9 minutes.
- The script now compiles the slice once into a Verilator library (``--lib-create``) in the slice's run folder and
  reuses it while its netlist, cell models and flags are unchanged. The library took 4 min 37 s, the top's build
  2 min 15 s and the shift of 50,996 cycles 53 s. Every build uses ``-O2``.

The script also adds the chains up: every instance's chains must be passed exactly once, so the four chains together
hold the top's 11,110 scan flops and 8 x 11,331 slice flops (101,758). A chain that bypasses a slice would pass the
trace alone.

.. list-table::
   :header-rows: 1

   * - run
     - top database
     - chains (flops)
     - result
   * - 04:27 ``make scan-sim-top``
     - build/top_backend/scan.odb of 01:11 (older placement)
     - 25,440, 25,440, 25,440, 25,438
     - SCAN SHIFT PASS, 477 s with the library build
   * - 04:59 ``make test-scan-sim-top``
     - the same, chains 1 and 2 crossed 500 flops before the latch
     - chain 1 traces back to scan_in[2]
     - SCAN SHIFT FAIL as expected, 209 s with the library reused
   * - 05:40, outside make with the same command
     - top_build/top_backend/scan.odb of 05:18
     - 25,440, 25,440, 25,440, 25,438
     - SCAN SHIFT PASS, 220 s

The broken copy failed with every expected finding::

    FAIL chain 1: scan_out[1] traces back to scan_in[2] through 25440 flops
    FAIL chains 1 and 2 share 2278 flops
    FAIL 2278 of 11110 scan flops are on no chain, such as u_column0.beat_data\[164\]$_DFF_P_
    FAIL chain 1: marker reached scan_out[1] after 25441 cycles, 25440 flops traced

The slice's own runs still pass and fail as before with the changed script, run outside make into build/scan_sim_top
at 06:31: the routed slice shifts its 8 chains (230 s), and the copy with chains 3 and 5 crossed fails with the three
findings of ``make test-scan-sim`` (241 s).

The 05:40 run was made from a scratch folder whose build/rtu_slice/views pointed at the fixed views, because the
trace reads build/rtu_slice/views/rtu_slice_TT.lib and that folder was empty during the slice's rebuild.

IR split
--------

scripts/ir_split.py reads ``figures.ir_drop_pct`` of each whole sign-off run's report.json. We checked that form
against the slice's report of 02:39 (0.766% on VDD, the worse rail). The figure is the worst rail of each level, so
the sum is an upper bound of the drop on either rail. The script now also refuses a report of the wrong level (a
report names its configuration) and one whose ir check ended as error or n/a. With the slice's report and a copy
renamed to the top with 1.2%, it printed ``CHECK IR split: slice 0.766%, top 1.200%, together 1.966% of 2.5%``.
Both new cases fail (tests/cases/flow/ir_split/top_from_slice.json and top_ir_error.json), and the two cases in
``make test-flow-checks`` still fail as before.

Not run
-------

- No flat timing on a routed top. Its netlist and SPEF are taken from build/shama_rtu/6_final.v and 6_final.spef,
  where the top's final stage is to write them.
- The scan shift run on the top's final database, and ``make scan-sim-top`` through make on the rebuilt slice.
- ``make ir-split`` on a top report, since the top has had no whole sign-off run.
- The trace checks the start, length and polarity of each chain and the flop count, but not that a chain passes
  slice 2k before slice 2k+1 or where its lockup latches stand. The top's scan stage checks that order when it
  stitches the chains.
- In shift the SDC picks its reference register for the port budgets before the clock gates are opened, so the
  registers behind clock gates are left out of that mean. The scan ports have 6 ns budgets against a 10 ns period.
