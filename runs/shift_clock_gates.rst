Shift timing through the clock gates, 2026-12-27
================================================

Times are UTC on 2026-12-27.

Cause
-----

Sign-off's shift SDCs held ``test_mode`` at 1 at its port. ``test_mode`` drives the SE pin of every clock gate (39
in a slice, 310 at the top), and with SE constant at 1 the kit's ICG arc (``when : "(ENA) + (!ENA * SE)"``) passes
no clock in OpenSTA. Every register behind a gate therefore had no clock in ``shift``, and sign-off's constrained
check accepted those endpoints because ``func`` times them. Shift hold of the slice's FIFO places, combining,
capture and run data registers, and of the top's ingress store, column registers and slot table, was checked by
nothing. The flow's own SDCs leave ``test_mode`` free, and the hand-off SDCs already held it on its other loads.

Fix
---

- The slice's shift SDC leaves ``test_mode`` free, since it reaches only SE pins.
- The top's shift SDC holds it on the root mux's inputs (``u_clock_mux.u_mux/B2`` at 1, ``A2`` at 0) and on the
  slices' ``test_mode`` pins.
- In both, ``test_mode`` takes the budget of the other inputs held still in shift, and ``scan_en`` stays held at
  its port.
- ``make mode-sdc-test`` reads every mode SDC that sign-off reads in a plain OpenSTA session and fails on an
  unconstrained endpoint. It runs in CI on the synthesized netlists and in ``make signoff`` on the final ones, and
  ``make mode-sdc-test-fails`` keeps the two old shift SDCs as failing cases.

Runs
----

- 13:01 ``make mode-sdc-test`` with the old SDCs, on the synthesized netlists, before the change::

      constraints/rtu_slice_shift.sdc: Warning: There are 9779 unconstrained endpoints.
      constraints/shama_rtu_shift.sdc: Warning: There are 6757 unconstrained endpoints.

  The same command after the change read all eight files cleanly.
- 12:45 to 13:48 ``make slice-gds`` from an empty build at b1d2f07 (no slice flow input has changed since). The
  final stage gave setup +48.6 ps at SS and hold +0.9 ps at FF, the release's figures.
- 13:59 to 14:25 ``signoff run signoff/rtu_slice.toml -j 6 --record`` at 2b28f93 ended ``SIGNOFF PASS rtu_slice:
  28 passed``.
- 14:05 ``make mode-sdc-test-final`` read the slice's func and shift SDCs cleanly on its final netlist (the top has
  no final netlist, so the target as a whole failed). ``make mode-sdc-test-fails MODE_SDC_STAGE=final`` gave
  ``There are 21825 unconstrained endpoints`` for the old slice shift SDC on the same netlist.
- 14:42 to 14:48 ``make handoff-slice`` wrote the slice's six hand-off SDCs, in which ``test_mode`` now stands in
  the still inputs' budget line. At 14:52 ``make handoff-sdc-test`` read all six cleanly (the target failed on the
  top's missing files), and ``make handoff-sdc-test-fails`` failed on every case, ``shift_port_hold`` with
  ``There are 21825 unconstrained endpoints``.
- 13:59 to 15:37 ``make eco-sources eco-synth eco-slice eco-gds`` (four threads) built the ECO slice on that base:
  one flop swapped for a -0.2 ps hold miss at FF, then hold +5.1 ps at FF, as in the release. ``make eco-count
  eco-count-test eco-stall`` gave 63 added, 0 moved, 1 resized (64 of 150) and 770 stall endpoints, worst
  +190.8 ps.
- 15:38 to 16:03 ``signoff run signoff/rtu_slice-eco.toml -j 8 --record`` at 04cb4fd ended ``SIGNOFF PASS
  rtu_slice-eco: 30 passed``. On the ECO's final netlist the old shift SDC leaves 21,825 endpoints without a clock
  and the present one none (the read script of ``make mode-sdc-test`` run by hand).

.. list-table:: Slice, sign-off figures (ns)
   :header-rows: 1

   * - figure
     - release run, old SDC
     - ``rtu_slice`` 13:59
     - ``rtu_slice-eco`` 15:38
   * - shift endpoints without a clock (final netlist)
     - 21,825
     - 0
     - 0
   * - setup, shift, SS
     - not kept
     - +3.416 (``test_mode`` to a gate's SE)
     - +3.419
   * - hold, shift, SS / FF
     - not kept
     - +0.017 / +0.001
     - +0.019 / +0.005
   * - hold, func, SS / FF
     - – / +0.001 (ECO slice – / +0.005)
     - +0.017 / +0.001
     - +0.019 / +0.005
   * - ``timed_endpoints``
     - 56,502
     - 56,541
     - 56,541
   * - ``exceptions``
     - 4
     - 3
     - 3

The worst shift hold paths are the func ones, scan hops into gated registers among them (FF:
``u_transform/u_array/product[9]`` to ``u_aggregator/g_half[1].run0_capture[24]/SI``, +0.9 ps). That is expected:
``scan_clk`` takes the same tree as ``clk`` in the slice, and the flow repaired hold with ``test_mode`` free. No
shift hold miss appeared in either revision, so no repair stage or ECO was run for it, and neither layout
changed. ``timed_endpoints`` grew by the 39 SE pins that ``test_mode`` now reaches, and ``exceptions`` lost the
case analysis at the port. Both runs were made with ``--record``, and ``runs/signoff.csv`` holds their figures. Whole runs without
``--record`` from 16:11 at d9c8881 compared them: ``SIGNOFF PASS rtu_slice: 29 passed`` (16:41) and ``SIGNOFF
PASS rtu_slice-eco: 31 passed`` (16:42), record included.

Not run
-------

- The tops. The present flow has no routed top: the held route's ECO stage refused its layout (record *Top clock
  tree, second design*), and no top database is on this machine. ``shama_rtu`` and ``shama_rtu-eco`` have not been
  timed in ``shift`` with these SDCs, and their rows in ``signoff/pending`` say so.
- Flat timing in ``shift`` on a routed top. One development session (``make flat-timing
  FLAT_DEVELOPMENT_ODB=build/shama_rtu/place.odb FLAT_SESSIONS=shift:slow``, placed top of 14:25, no top SPEF)
  read the new SDC, held ``test_mode`` and ``scan_en`` at 102,922 loads and reached its reports. It failed on hold,
  as every development session does without a clock tree.
