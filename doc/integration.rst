Integration notes
=================

Shama-RTU is delivered as one hard block per revision, ``shama_rtu``, with the slice ``rtu_slice`` as a
hardened partition inside it. These notes list what the chip needs to know to place and connect it. The
ports and the protocol are in the interface specification.

Neighbors and ports
-------------------

* Every wide port is on the south edge, bit 0 at the west end of its group. The ``ing_*`` ports are on
  the west half, for the gather engine, which abuts. The ``res_*`` ports are on the east half, for the
  node store, which is farther away.
* Budgets against the mean clock arrival at the port registers, in ``func``: ``ing_*`` 375 ps in and
  out, ``res_*`` 420 ps in and out, for a BUFx2_ASAP7_75t_R driver and a 4 fF load.
* ``ing_credit`` returns one credit per cycle at most. The gather engine must start with no credits and
  take eight when it first sees ``ing_active`` high, and must drop all credits when ``ing_active`` falls.

Clocks, reset and test
----------------------

* ``clk`` (0.937 ns) and ``scan_clk`` (10 ns) are separate top ports. ``test_mode`` selects between them
  in the wrapped root mux, so only one clock may run at a time in each mode.
* ``test_mode`` and ``scan_en`` are static in ``func`` and must be 0 there. In ``shift`` both are 1.
* ``rst_n`` may be asserted at any time without a clock, must stay low for at least eight ``clk`` cycles
  with ``clk`` running, and is released synchronously inside.
* The credit count lives in the gather engine. Its reset, active low, goes to ``gather_rst_n``, which
  resets the cluster as ``rst_n`` does and has the same timing rules. Tie it high only if the gather
  engine is never reset without the cluster.
* Four scan chains, ``scan_in[k]`` to ``scan_out[k]``, each through the top's segment k and the sixteen
  chains of slices 2k and 2k+1, shift at 100 MHz.

Power
-----

* The top's grid runs to M7, with M7 straps over each slice about 20 um apart for each net, which join
  the slice's M6 supply pins. The chip's grid above must feed those straps.
* The static IR-drop budget of 2.5% per rail is shared: 1.0% inside a slice and 1.5% at the top. The
  chip's own drop above M7 comes on top of these.
* Each ``fakeram7_64x256`` is taken at 4 mW for IR drop.

Views
-----

The hand-off views of each level are the GDS, the abstract LEF, Liberty at SS, TT and FF (one corner a
session, written from an SDC without driving cells), the netlist, SPEF and the SDC of each mode. No level
is routed yet. Today only the slice's LEF and Liberty are built (``make slice-views``), from its placed
database, and they serve only the top's placement.
