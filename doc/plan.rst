Shama-RTU implementation plan
=============================

Shama-RTU is the relation transform cluster of the graph inference accelerator, built in ASAP7 for
1.067 GHz (``clk`` = 0.937 ns) at the SS corner (0.63 V, 100 C), with hold checked at FF too. It is eight
hardened slices ``rtu_slice`` under a flat top ``shama_rtu`` of shared logic. The ports, packets,
registers and outcomes are in the *Shama-RTU interface specification*. This plan is the rest
of the specification: the units, their sizes, the memories, clocks, reset, scan, floorplans, power grid
and timing budgets, with the margins derived.

Data flow
---------

A packet from the gather engine enters the top's ingress register and its eight-entry FIFO. The
configuration decoder holds configuration writes until the cluster has drained. The distributor looks up
the slot table and the type map, then sends an edge to the slice that owns its type, and a close to all
eight slices, through registered repeater stages with a credit counter per slice.

In a slice, edges of one destination and type slot add into a combining register. At the close, each
combining register that holds the destination is merged into its partial-sum entry by a read-modify-write
of one bank. The close then passes to the transform queue. The transform reads the destination's two
entries, shifts them to INT8, multiplies by the weight matrix of each type and sums both types, and sends
the 32 outputs to the reducer as eight beats.

The reducer waits for the same beat from all eight slices, adds them in a 25-bit tree, requantizes to
INT8, assembles a 256-bit result and tags it with the destination index in close order. The result leaves
through a skid buffer on ``res_valid``/``res_ready``.

Units
-----

Each unit's pipeline, queues, stalls and reset are in its own note: the slice's input, aggregator and
bank scheduler in *Slice pipeline*, the transform in *Transform*, and the top in
*Top pipeline*. In short:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``u_ingress`` (top)
     - input register, six store places, ``ing_credit``, ``ing_active``, sticky ``ing_error``
   * - ``u_config`` (top)
     - type map, reducer shift, decoding of the next packet
   * - ``u_distributor`` (top)
     - the last two FIFO places (next and check), 128-entry slot table, the configuration hold, eight
       slice credit counters, dispatch register
   * - ``u_column0`` to ``u_column3`` (top)
     - registered repeaters of group c, which serves slices 2c and 2c+1, neighbours in one row
   * - ``u_reducer`` (top)
     - four-place join buffer per slice, carry-save 25-bit tree, requantization, result register, close
       order of 128 slots
   * - ``u_input`` (slice)
     - port registers and an eight-place input FIFO with ``dist_credit``
   * - ``u_aggregator`` (slice)
     - combining and capture registers per type slot, run adder and merge adder, the input stall
   * - ``u_scheduler`` (slice)
     - registered issue, window tags, valid bits, marker queue, transform queue
   * - ``u_store`` (slice)
     - the eight partial-sum SRAMs and their column read and write buses
   * - ``u_transform`` (slice)
     - shift to INT8, MACS multipliers, accumulator ring, weight SRAM and window, output FIFO

We kept two deviations from the first plan. The result port is one result register, filled beat by beat
and reserved by a destination's first beat, in place of a two-entry skid buffer; ``res_*`` come straight
from registers and the throughput is unchanged. Each type slot has a capture register that holds a
finished run until its merge issues. The run then travels with the merge in run data registers to the
add (DR-14), so merges of one type slot can issue on consecutive cycles and the bank-conflict stall is
the base revision's only hazard stall.

Sizes
-----

MACS sets the slice's size. The transform was synthesized at every MACS from 12 to 20
(*Transform*, section Cell counts), and odd values and 14 and 18 cost more than their neighbours because the byte
rotator widens. We chose MACS = 12, the value nearest the planned 27,000 cells, which retires a
destination every ceil(2048 / 12) = 171 cycles as the specification allows.

.. list-table:: Cells after the flow's synthesis (``make slice``, ``make top``)
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Flops
   * - ``rtu_slice``, MACS 16
     - 27,000
     - 47,204
     - about 11,400
   * - ``rtu_slice``, MACS 12
     - 27,000
     - 44,030
     - 11,331
   * - ``rtu_slice``, MACS 12, merge pipeline revised (DR-14)
     - 27,000
     - 47,437 (sign-off's count, release run of 2026-12-26)
     - 12,865
   * - ``shama_rtu`` (slices as black boxes)
     - 17,000
     - about 38,000 (first flow run), 26,922 in a flat Yosys count
     - 11,118

Neither level meets its planned size, and we correct the plan rather than cut function. The registers
set the size. A slice holds 11,331 flops: the input FIFO (2,425), the combining and capture registers
(2,583 with their control), the transform's load, run and window buffers and array stages (about 4,900)
and the store's data registers (1,024). ASAP7's scan-ready flop has only an inverted output, so most
flops bring an inverter, 8,037 of them in the slice. The top's 11,118 flops are the join buffers (3,072),
the ingress store (1,946), the column repeaters (1,864), the slot table (1,408) and the close order (896).
We therefore plan 45,000 cells a slice and 27,000 at the top, both below the specification's limits of
54,000 and 34,000 cells. The revised merge pipeline adds 1,534 run data flops and their inverters and
select gates, 3,369 cells in the flow's synthesis, so the slice's planned size becomes 48,500 cells. The
cluster holds about 504,000 cells with its 72 SRAMs, against the 230,000 first estimated. That is eight slices
of 56,624 cells (``make slice-gds`` at b7216af from 04:48 on 2026-12-24, record *Slice with the revised merge
pipeline*, section Second run of the revision) and 50,863 cells at the top (chain C's final database, ``make
check-top-final`` at 18:20 on 2026-12-25).

Memories
--------

Each slice holds nine ``fakeram7_64x256`` (33.25 x 46.8 um, 521 signal pins on its left edge on M4,
obstruction M1 to M4), 72 in the cluster. Every SRAM sits behind the wrapper ``rtu_sram_64x256``, and the
project's own simulation model is ``sim/fakeram7_64x256.v``, since the platform ships only a stub.

* Partial sums: four banks of two SRAMs. The ``lo`` SRAM holds lanes 0 to 15 and the ``hi`` SRAM lanes 16
  to 31 of an entry, so one bank access moves 512 bits. Entry (slot s, type slot t) is in bank
  2 s[0] + t at row s[6:1]. A destination's two types therefore lie in different banks, and consecutive
  slots use alternate bank pairs. The 128 x 2 entries fill the 4 x 64 rows.
* Weights: one SRAM, row 32 t + i for input i of type slot t, byte j the weight to output j.
* The SRAM has only a typical Liberty view. Every figure that rests on it is an estimate, and sign-off
  derates it by 10%.
* Its inputs need 50 ps of hold at every corner, and its clock-to-output is 218 ps (240 ps derated).
  Every SRAM input comes from a register, and every SRAM output goes straight into one.

Clocks
------

The cluster has one functional clock, ``clk``, at 0.937 ns (two-thirds of the HBM3 controller's
1.6 GHz), with 28 ps of setup and 8 ps of hold uncertainty. ``scan_clk`` at 10 ns is used only to shift
the scan chains. The wrapper ``rtu_clock_mux`` at the top's root selects ``scan_clk`` when ``test_mode``
is 1, so both clocks share one tree.

The top's tree is designed from its floorplan. The clock ports and the root mux sit at the middle of the south
edge, between the ingress and result ports. From a root buffer beside the mux an H-tree of BUFx24 repeaters runs
along the strip on M6: the centre, a feed halfway to each half point, the two half points and one tap a column,
about 111 um apart. Each tap stands under its column's riser, 30.6 um west of the slice's clk pin, where no other
slice port lies, so every tap sees the same buffers, wire lengths and layers. The trunk and the taps' nets carry a
wide rule (0.544 um at 0.144 um spacing). Each tap drives a foot buffer in the strip and, over the south slice on
M7, a head buffer in the middle channel. Each of those runs through four delay buffers to a buffer beside its
slice's clk pin, and carries a delay chain on which the leaf roots of its area hang. The stock builder makes only
the trees below the leaf roots.

The slices' pins lead the top's registers by the view's boundary latency, the middle of its input hold time and its
clock-to-output delay (272 ps at SS, 175 ps at FF), rather than by its internal tree delay (359 ps at SS). That
keeps the top registers inside the slice's hold window at both corners, since the slice's tree and the top's
buffers do not scale alike from SS to FF. Each leaf root's tap is set on the average of its error at SS and FF.

The tree stage balances the taps on global-route estimates. The clock stage (``flow/top_clock.tcl``) then routes
the clock nets alone, before any signal net, extracts them in a session of its own, and sets the taps again on
that extraction, routing and extracting each changed chain net again. The route stage times the clock on that
extraction and the data on its global-route estimate.

The first sign-off run of this design (record *Top clock tree, second design*) showed that the clock nets extracted
alone are faster than the same nets with the signal wires beside them: the taps came 48 to 83 ps later on the final
extraction, the west half most. The next attempt therefore sets the taps a last time on the extraction of the whole
routed top, in the ECO stage, moving only leaf roots between existing chain stages so that the reroute stays on the
clock nets, and gives the trunk repeaters closer than 111 um, since the wide rule gives no lower resistance in the
extraction. This has not been built.

Modes:

* ``func``: ``clk``, ``test_mode`` = 0, ``scan_en`` = 0
* ``shift``: ``scan_clk``, ``test_mode`` = 1, ``scan_en`` = 1; at the slice level the shift clock is also
  named ``scan_clk`` and is defined on the slice's ``clk`` port

The flow's SDCs leave ``test_mode`` and ``scan_en`` free, so the timer passes the clock through every
clock gate and hold is repaired in both modes (DR-11). Sign-off's mode SDCs hold ``scan_en`` at its port and
``test_mode`` on its loads other than the clock gates' SE pins, so that every gate passes the clock in ``shift``.

Clock gates are instances of ``rtu_clock_gate`` (ICGx1 inside), with ``test_enable`` tied to
``test_mode``. They sit on wide registers that load rarely: the combining registers, the slice FIFO
places, the transform's load and run buffers, the weight window, the array stages and the output FIFO.

The SRAM inputs need about 50 ps of hold at every corner. With 264 inputs on each of 72 macros, delay
buffers alone would cost about 12,000 cells a slice. The SRAM clock pins are therefore planned to arrive
earlier than the flops that drive them: the read path gains that skew and the short write path pays for
it. The flow measures the skew that it gets and the hold buffers that remain.

Reset
-----

``rst_n`` and ``gather_rst_n`` (low while the gather engine is in reset, DR-15) are joined by one AND gate
(``rtu_reset_join``) and the result is asserted asynchronously and released through ``rtu_reset_sync``, a
two-flop synchronizer with an asynchronous clear. A second synchronizer beside the result port clears ``res_valid`` at once. The
synchronized reset then runs through two registers to the top's logic and to every slice's ``rst_n``, so
that all eight slices leave reset on the same cycle. Inside a slice, ``rst_n`` enters a flop and is then
distributed. Every other flop is a scan flop without an asynchronous reset (SDFH), so the logic resets
synchronously.

Only control state is reset: valid bits, pointers, counters, credit counts, the slot table, state
machines and configuration registers. Wide data registers and the SRAMs are not. The partial-sum valid
bits make every entry read as zero after reset, and the weight rows survive it.

The minimum pulse of eight ``clk`` cycles covers the synchronizer (two cycles), the reset pipeline (two)
and the slice's input flop (one) with three cycles to spare. ``ing_active`` rises at the fifth rising edge
of ``clk`` after the later of the two inputs rises, when every slice and the top are out of reset, and the
sender then takes its eight credits.

Scan
----

Scan flops are SDFH, swapped for the mapped flops by the flow after synthesis, and stitched by place.
Each slice has eight chains and each cluster chain k runs through the top's segment k, then the eight
chains of slice 2k and the eight of slice 2k+1 in series, with a lockup latch wherever the clock changes
tree. The top therefore has four chains at its ports. No chain ends on a synchronizer's first stage. The
RTL declares the scan ports of both levels and joins the slices' chains at the top. Shift runs at
100 MHz on ``scan_clk``.

Slice floorplan
---------------

The slice area is sized from its synthesized cell area S:

    A = (14,005 um2 of SRAM + 1.15 S) / 0.52

The factor 1.15 covers scan flops, the clock tree and repair, so the routed slice lands at 52%
utilization with the macros counted (DR-9). The SRAM columns set a floor. Four SRAMs stacked are
4 x 46.8 = 187.2 um tall, so the core is at least 190 um high, and the two columns take 2 x 33.25 =
66.5 um of the width.

For the revised merge pipeline the flow's synthesis gives S = 7,064 um2, so A = 42,555 um2. The core is
206.50 x 207.36 um (42,820 um2, on the 2.16 um grid of rows and M4 tracks) and the die 210.82 x 211.68 um.
That outline is frozen (``flow/rtu_slice/outline.tcl``), and the top's outline follows from it.

* West column: banks 0 to 3 (lanes 0 to 15) from south to north, mirrored (MY) so that their pins face
  east. East column: banks 0 to 3 (lanes 16 to 31), R0, pins facing west. Both columns are flush with the
  core's north edge. Stacked SRAMs stand one row (0.27 um) apart, because an SRAM's lowest read pin
  breaks the M4 spacing rule against the obstruction of an SRAM that abuts it from below.
* Weight SRAM at the north end of the centre channel, flush with the north edge, R0 (pins facing west),
  with the transform array against its pin edge.
* A 6 um strip of half density along every SRAM pin edge, so that the read muxes and the SRAM inputs'
  hold buffers find room, and a 20 um square at 40% density beside the bank scheduler for the ECO.
* Ports on the south edge on M5 in the order of the interface specification, input and output FIFOs next
  to them.

Top floorplan
-------------

The top is two rows of four slices, all R0, above a strip along the south edge for the ingress,
distributor, reducer and result logic. Slices 0 to 3 form the south row and 4 to 7 the north row, west to
east, and column register group c serves slices 2c and 2c+1 of one row. Its outline follows the slice's:
four slice widths and three channels of at most 12 um wide, twice as wide as tall, with the strip taking
what the two rows leave of the height. The south row's ports face the strip. The north row's ports face
the middle channel, where its column registers stand, and their buses run on M7 over the south row,
which ends at M6. The channels between slices carry power only. The clock ports and the root mux stand at the
middle of the south edge, between the ingress ports on the west half and the result ports on the east half.

Power grid and IR drop
----------------------

The specification allows 2.5% static drop per rail. The drops of the two levels add, so the budget is
shared out: 1.0% inside a slice and 1.5% at the top. Power is taken at SS with every
``fakeram7_64x256`` at 4 mW, including the weight SRAMs, whose specification figure is 2 mW.

The top feeds each slice through M7 straps, about 20 um apart for each net, that cross the slice's M6
supply pins. Current enters the slice only at those crossings, so the slice's own IR run is fed at exactly
those points. That counts the drop along M6 between feeds at the slice level (DR-7). A 0.288 um M6 strap
has about 1.32 ohm/um, and the SRAMs alone draw about 8.6 uA/um per strap, so the drop between feeds P
apart is j r P^2 / 8, which is 0.09% at 20 um against 2.0% at 95 um.

At the top a slice is one load, which the analysis joins to each of its M6 pins at the pin's middle. A pin's
current, about 3 mA, then runs along M6 to the nearest strap of its net, and with the columns 221.616 um apart
under a 20 um pattern that strap is 1.5 to 8.5 um away, which read 3.4% at the slices. The top's grid therefore
also has one VDD and one VSS strap, 0.544 um wide and 0.2 um apart, astride the middle of each column over both
rows.

.. POWER

Budgets
-------

The specification's cell limits, 54,000 a slice and 34,000 at the top, are ceilings at twice the first
estimates of 27,000 and 17,000 cells. The corrected plan of 48,500 and 27,000 cells stays below them. Sign-off's
size check holds the synthesized netlist, buffers and ties aside, to 1.5 times the limit (81,000 and 51,000).

The specification's macro power is given for each macro name, and ``fakeram7_64x256`` is set at the partial-sum
SRAM's 4 mW. The weight SRAM is the same macro, so it is taken at 4 mW as well, which is stricter than the 2 mW
that the specification gives it. A slice's nine SRAMs draw 36 mW in the IR analysis against 34 mW.

The top's port budgets are the specification's, against the mean clock arrival at the port registers in
``func``, with every port driven by BUFx2_ASAP7_75t_R and loaded with 4 fF. The specification gives the ingress
input delay (375 ps, because the gather engine abuts the ingress) and the result output delay (420 ps, because
the node store is farther away). Each neighbour sits at the distance that its forward budget assumes, so the
same figure covers the return direction of its interface:

* ``ing_*`` at 375 ps, inputs ``ing_valid``, ``ing_kind``, ``ing_dest``, ``ing_type`` and ``ing_data``, and the
  returning outputs ``ing_credit``, ``ing_active`` and ``ing_error``
* ``res_*`` at 420 ps, outputs ``res_valid``, ``res_dest`` and ``res_data``, and the returning input ``res_ready``

Every slice port goes straight to or from a flop. The slice's SDC gives each input and output 60% of the
period (562 ps) outside the slice, so the remaining 40% (375 ps) covers the path inside the slice and the
top keeps room for its wire. Every top-to-slice and slice-to-top wire also starts and ends on a register
at the top, through registered repeater stages. These budgets are revised from the first placed top.

Timing is judged at SS with 5% on-chip variation on cells and nets, and 10% on the SRAMs, whose view is
typical only. The flow's synthesis maps LVT first, then RVT and SLVT, and the SLVT share of cells must
stay at or below 28%.

ECO reserve
-----------

The ECO compares each arriving edge with the (slot, type slot) tags held in the read-to-write window
and folds a hit into the bank-conflict stall, about four gate levels (100 to 120 ps at SS). The SRAM
pins have about 75 ps less than a flop, from their 50 ps setup and their early clock. So the bank
scheduler's issue decision is registered, every SRAM input comes from a flop, and every endpoint of the
stall keeps 150 ps of setup slack at SS in the base revision (DR-8).

Because the issue is registered, the stall ends mostly at flops and clock gates, not at the SRAM pins
(DR-16). Its endpoints are the issue registers (``issue_*``, the bank enables and addresses), the capture,
marker and transform-queue state, the slice FIFO's pointers, its credit and its place clock gates, the
aggregator's head flags and the enables of the combining registers and their clock gates. The check
(``scripts/check_stall.tcl``) finds them by query as every endpoint of a path from the registers the stall
is computed from (the write slot's bank, the waiting runs, the capture flags) or through the FIFO pop, adds
the SRAMs' ``ce_in``, ``we_in`` and ``addr_in``, and fails if any has less than 150 ps. This cone holds a
few endpoints that the patch does not reach, so it is stricter than needed. CI runs it on the placed slice
and the full pass runs it on the routed base database with extracted parasitics. The floorplan leaves free sites
beside the bank scheduler for the patch's 60 gates and two flops.

The first slice built held each type slot's capture register until its add stage, so a second merge of
an entry always read after the first one's write, and the ECO's compare would never have hit (DR-14). The
revised base releases the capture register when its merge issues. With ungrouped input it then loses
updates (runs 0, 2, 0 of one type slot, one a cycle), which is the ECO's test case, and the ECO's compare
holds a merge exactly as a bank conflict does. The issue decision for the next cycle (``merge_ready``
and ``capture_free``) is registered, and the compare joins it there, so the patch lengthens the paths into
those flops and no path into the input FIFO. The stall check's sources therefore include the read data
stage's tag and ``merge_ready``.

RTL freeze
----------

The RTL is frozen at commit 33869ac, the revised merge pipeline of DR-14, since no later run, review or test has
called for an RTL change. After freeze an RTL change needs a reason from a report, a review or a failing test,
and the ECO is a patch on this RTL (``eco/``). The frozen outlines are the locked area goal. The top's follows
from the slice's (two rows, a 34.56 um strip, 10.8 um channels, twice as wide as tall) and was fixed by its first
placement on the frozen slice (07:00 ``make top``):

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die (um2)
     - core (um)
   * - ``rtu_slice``
     - 210.82 x 211.68
     - 44,626
     - 206.50 x 207.36 (42,819 um2)
   * - ``shama_rtu``
     - 946.08 x 473.04
     - 447,534
     - 941.76 x 468.72 (441,422 um2)

Verification
------------

* A reference model (``model/rtu_reference.py``) of the arithmetic and of the transform schedule for every
  MACS from 12 to 20 generates the bench's cases (``model/gen_cases.py`` writes ``tests/cases``).
* The self-checking top-level bench ``tb/shama_rtu_tb.sv`` was written from the interface specification
  and the reference model, not from the RTL. It tests every slice where it stands. Its runs are listed in
  ``designs/shama_rtu.json``, and the workload run prints the throughput figures held to the locked goals.
* Murphi models of the link and of the slice pipeline (*Model checking*), run by ``make model``
  outside CI.
* Sign-off (``signoff run``) on each level, with our own scripts for what it does not judge: the
  floorplan, pin and scan targets, the SLVT share, a scan shift simulation, a four-state simulation after
  reset, flat timing across the hierarchy and the IR-drop split.
