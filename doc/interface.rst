Shama-RTU interface specification
=================================

Shama-RTU is the relation transform cluster of the graph inference accelerator. It runs one layer of a
relational graph network in aggregate-first order. Neighbor features arrive over a credit-based link from
the gather engine. They are summed per destination and relation type, each type's weight matrix is applied
once per destination, the eight slices' outputs are added, and one requantized 256-bit result per
destination leaves on a valid/ready port to the node store.

This document states what is seen at the ports and in the configuration registers. It is written so that
a testbench can be built from it alone. Where two requests can meet on one address, slot, entry or FIFO
place, the outcome is given. Internal latencies are not part of the interface unless a row below states
them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.937 ns (1.067 GHz)
     - every functional register, every SRAM
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - scan shift only, selected onto the same tree by ``test_mode``

The cluster has one functional clock domain. In mode ``func``, ``test_mode`` and ``scan_en`` are held
at 0. In mode ``shift``, both are held at 1 and ``scan_clk`` clocks every register.

Outside reset, ``clk`` may stop in any cycle, and the cluster holds its state until it runs again.

``test_mode`` and ``scan_en`` are static. They may change only while both ``clk`` and ``scan_clk`` are
stopped, and the next edge of either clock must come at least 10 ns after the change. The root clock mux
has no synchronizer, and the flow's timing of these two inputs rests on this rule.

Top-level ports
---------------

All wide ports are on the south edge, bit 0 at the west end of its group.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - functional clock
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released synchronously inside
   * - ``gather_rst_n``
     - in
     - 1
     - low while the gather engine is in reset; resets the cluster as ``rst_n`` does
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` and forces clock gates open; 0 in normal operation
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains; 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four cluster scan chains
   * - ``ing_valid``
     - in
     - 1
     - a packet is offered this cycle; the sender must hold a credit
   * - ``ing_kind``
     - in
     - 2
     - 0 edge, 1 close, 2 configuration write, 3 reserved
   * - ``ing_dest``
     - in
     - 16
     - destination index (edge, close) or configuration address
   * - ``ing_type``
     - in
     - 4
     - relation type (edge); ignored otherwise
   * - ``ing_data``
     - in
     - 256
     - feature (edge) or configuration data; ignored for a close
   * - ``ing_credit``
     - out
     - 1
     - one credit returned this cycle
   * - ``ing_active``
     - out
     - 1
     - high when the ingress is out of reset and accepts packets
   * - ``ing_error``
     - out
     - 1
     - sticky protocol error, set by a dropped packet and cleared only by reset. It rises in the cycle
       in which the dropped packet's credit returns.
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - result handshake; a result moves in a cycle where both are high
   * - ``res_dest``
     - out
     - 16
     - destination index of the result
   * - ``res_data``
     - out
     - 256
     - 32 signed INT8 outputs, output j in ``res_data[8j+7:8j]``

Ingress link
------------

Credits
~~~~~~~

The ingress holds a FIFO of eight packets. The sender keeps the credit count.

* While ``ing_active`` is low, the sender holds no credits and ``ing_valid`` is ignored.
* In the first cycle in which the sender sees ``ing_active`` high, it takes eight credits. It may assert
  ``ing_valid`` in that same cycle, and the packet is accepted.
* Every cycle with ``ing_valid`` high is one packet accepted and costs one credit. ``ing_valid`` with no
  credit held while ``ing_active`` is high is outside the protocol and its outcome is undefined.
* ``ing_credit`` is high for one cycle for each packet that leaves the FIFO, at most one per cycle. A
  packet that is dropped returns its credit in the same way as one that is forwarded. A credit returned
  in one cycle may be used from the next cycle on.
* If ``ing_active`` falls, the sender discards every credit it holds.

A packet's fields are sampled only in the cycle in which ``ing_valid`` is high.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``ing_kind``
     - Packet
   * - 0, edge
     - A feature of one neighbor of destination ``ing_dest``, of relation type ``ing_type``. Lane i of the
       feature is the signed INT8 ``ing_data[8i+7:8i]``, i = 0 to 31.
   * - 1, close
     - Destination ``ing_dest`` has no more edges. Its result is produced after this packet.
   * - 2, configuration write
     - ``ing_data`` is written to the configuration address ``ing_dest``, in packet order with the
       destinations around it (see `Configuration`_).
   * - 3, reserved
     - Outside the protocol: dropped, credit returned, ``ing_error`` set.

Destinations and slots
~~~~~~~~~~~~~~~~~~~~~~

A destination occupies slot ``ing_dest[6:0]`` from its first edge until its result has been taken at the
result port. The upper bits ``ing_dest[15:7]`` are the slot's tag. So at most 128 destinations are open
or waiting at once, and two indices that differ only above bit 6 cannot be in flight together. A slot is
in one of three states: free, open (under a tag) or closed (under a tag, waiting for its result to
leave). Every slot is free after reset.

Packets are handled in arrival order. A packet that must wait stays at the head of the ingress FIFO and
every packet behind it waits too.

.. list-table:: Outcome of an edge or close by the state of its slot
   :header-rows: 1
   :widths: 22 39 39

   * - Slot state
     - Edge
     - Close
   * - free
     - slot opens under the packet's tag; edge forwarded
     - slot opens and closes under the packet's tag; close forwarded to all slices; the index joins the
       result order (a destination with no edges)
   * - open, same tag
     - edge forwarded
     - close forwarded to all slices; slot becomes closed; the index joins the result order
   * - open, other tag
     - dropped, credit returned, ``ing_error`` set
     - dropped, credit returned, ``ing_error`` set
   * - closed (any tag)
     - waits until the slot is free, then as for a free slot (it opens a new destination)
     - waits until the slot is free, then as for a free slot (a destination with no edges)

A slot becomes free when its result is taken (``res_valid`` and ``res_ready`` high). A packet waiting on
the slot returns its credit four cycles after that handshake, or later while a slice it goes to has no
room.

A destination with no neighbors is sent as a close alone. Its result is 32 zeros, like that of any
destination whose sums are all zero, and it takes its place in the result order like any other.

Edges of one destination may interleave with its other relation types in any order. In this revision the
edges of one destination arrive back to back (grouped input): once an edge of another destination has
arrived, no further edge of the first destination may arrive before its close. A sender that breaks this
rule can lose updates. An edge of a destination whose earlier run of the same relation type is still in
the slice's read-to-write window adds to the stored sum without that run (the slice pipeline, grouped
input), so the destination's result misses those edges. A later run of a destination and relation
type whose earlier run has left the window (a few cycles after it ended) adds to the stored sum, and
nothing is lost. Results still leave one per close, in close order, and no state outside those
destinations is disturbed. The ECO revision drops this rule and keeps
every update.

Configuration
-------------

A configuration write waits at the head of the ingress FIFO until every destination closed before it has
left the result port. It then takes effect in one cycle, in the top and in every slice, before any later
packet is handled. Its credit returns three cycles after the handshake of the last destination closed
before it, or later while its slice has no room. Destinations that are open but not closed when the write
arrives are finished with the new configuration. Weights and shifts are therefore loaded between layers,
and each layer pays one drain of at most 128 destinations.

The address is ``ing_dest``. Bits of ``ing_dest`` and ``ing_data`` that the table does not use are
ignored.

.. list-table:: Configuration address map
   :header-rows: 1
   :widths: 14 22 44 20

   * - ``ing_dest[15:12]``
     - Register
     - Data
     - Reset value
   * - 0
     - weight row; slice ``ing_dest[8:6]``, row ``ing_dest[5:0]``
     - row r = 32 t + i holds the weights of input i of type slot t; byte j (``ing_data[8j+7:8j]``),
       signed INT8, is the weight from that input to output j
     - not reset; undefined after power-up
   * - 1
     - slice shifts; slice ``ing_dest[2:0]``
     - ``ing_data[3:0]`` shift of type slot 0, ``ing_data[7:4]`` shift of type slot 1, 0 to 15
     - 0
   * - 2
     - type map
     - for each relation type t = 0 to 15, ``ing_data[4t+3:4t+1]`` is the slice and ``ing_data[4t]``
       the type slot that own it
     - type t in slice t/2, type slot t mod 2
   * - 3
     - reducer shift
     - ``ing_data[4:0]``, 0 to 31
     - 0
   * - 4 to 15
     - none
     - dropped, credit returned, ``ing_error`` set
     -

Two relation types may be mapped to one slice and type slot. Their edges then add into the same sums.

An edge is steered by the type map in force when it leaves the ingress FIFO. A type-map write that
arrives while a destination is open therefore splits that destination: its earlier edges stay in the
slice and type slot of the old map, its later edges go to those of the new one, and both are summed into
its result. A write to an undefined address waits for the drain like any other configuration write, and
is then dropped with ``ing_error`` set.

Arithmetic
----------

The outputs of a destination are exact functions of its edges and the configuration, as follows.

Partial sums
  Each slice keeps, for each destination and type slot, 32 lanes of 16-bit signed partial sums. Edges of
  that destination and type slot that reach the slice without an edge of another destination for the same
  type slot in between form a run. A run is summed lane by lane in arrival order from zero, saturating to
  [-32768, 32767] at every add. At the end of the run, which is the close of the destination or an edge
  of another destination for the same type slot, the run is added to the partial sum with the same
  saturation. A partial sum starts at zero. In this revision every partial sum receives exactly one run.

Shift to INT8
  With shift s of the type slot, each partial sum p becomes y = sat8(p) for s = 0 and
  y = sat8(floor((p + 2^(s-1)) / 2^s)) for s > 0, where sat8 saturates to [-128, 127].

Transform
  Each slice computes out[j] = sum over type slot t and input i of W[32t+i][j] x y[t][i], for j = 0 to
  31, exactly (the magnitude is at most 2^20). A type slot with no edges of the destination in that slice
  contributes zero.

Reduction and requantization
  The cluster adds the eight slices' out[j] exactly (at most 2^23 in magnitude) and applies the reducer
  shift r: result[j] = sat8(sum) for r = 0 and sat8(floor((sum + 2^(r-1)) / 2^r)) for r > 0.

Results
-------

Each forwarded close gives exactly one result, with ``res_dest`` equal to the closed index. Results leave
in the order of their closes. A destination whose edges all went to some slices, or that had only edges of
one type slot in a slice, is computed with zeros for what it lacks. A destination closed with no edges at
all gives 32 zeros.

``res_valid`` stays high, with ``res_dest`` and ``res_data`` unchanged, until the result is taken.
``res_ready`` may be held low for any time. While results are not taken, the cluster fills its internal
buffers and then stops returning credits on the ingress.

The time from a close to its result is not bounded: with ungrouped input, edges that keep one bank busy
in every cycle hold back the transform reads of that bank until they stop or a close waits for room in
the transform queue.

Throughput
----------

The cluster accepts one packet per cycle in steady state when the sender offers one whenever it holds a
credit and no slot is waiting, and the destinations carry at least ceil(2048 / MACS) edges. It returns a
destination every ceil(2048 / MACS) cycles when destinations arrive faster than that. MACS is the number
of multipliers per slice (12 in this revision, so 171 cycles).

Reset
-----

The cluster has two reset inputs, ``rst_n`` for the cluster itself and ``gather_rst_n``, which the gather
engine holds low while it is in reset. Either one low resets the cluster, and the two act the same. Each is
asserted asynchronously and released through the cluster's synchronizers. Each must stay low for at least
eight cycles of a running ``clk``. ``clk`` may be stopped when an input falls or rises. They may fall and
rise in any order and in any cycle, together or apart. A reset below means the time in which either input
is low.

A reset, at any time, including in the middle of traffic:

* discards every packet in the ingress and slice FIFOs, every open or closed destination, every partial sum
  (all slots become free and every partial-sum entry reads as zero) and every result not yet taken
* sets every shift to 0, the reducer shift to 0, the type map to its reset value, and clears ``ing_error``
* keeps the weight rows, which must be loaded again only after power-up
* holds ``ing_active``, ``ing_credit`` and ``res_valid`` low until the cluster is out of reset, even if a
  result was being offered when the reset came

A weight write that has not reached its slice when a reset begins may be lost, so its row holds either
its old or its new value.

No port accepts a transfer while the logic behind it is in reset. ``ing_active``, ``ing_credit``,
``ing_error`` and ``res_valid`` fall as soon as either reset input falls, through the synchronizers'
asynchronous assertion, and no packet is accepted at any rising edge of ``clk`` while either is low.
``ing_active`` rises once every slice and the top are out of reset: when the later of the two inputs rises
between two rising edges of ``clk``, ``ing_active`` rises at the fifth rising edge after it. At that point
the ingress FIFO is empty, no destination is open or waiting, and the sender takes eight credits.

The credit count lives in the sender, which holds none while ``ing_active`` is low. So the count is correct
after a reset of the cluster alone, of the gather engine alone, or of both. A gather engine that is reset
alone drops ``ing_valid`` and holds ``gather_rst_n`` low. The cluster then discards every packet and
destination of the interrupted layer, and the gather engine starts again with eight credits when
``ing_active`` rises. Because the shifts, the reducer shift and the type map return to their reset values,
the gather engine sends its configuration writes again before the layer's edges. The weight rows are kept.

Slice interface
---------------

Each of the eight slices ``u_slice0`` to ``u_slice7`` is a hardened ``rtu_slice``. Its ports are on its
south edge in this order, west to east. Every port goes straight to or from a register inside the slice.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; reset, active low and synchronous, from the top's reset pipeline
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - eight scan chains
   * - ``dist_valid``
     - in
     - 1
     - a packet for this slice; the top holds a credit for it
   * - ``dist_kind``
     - in
     - 2
     - 0 edge, 1 close, 2 weight row write, 3 shift write
   * - ``dist_slot``
     - in
     - 1
     - type slot of an edge
   * - ``dist_entry``
     - in
     - 7
     - destination slot (edge, close) or weight row in bits 5:0
   * - ``dist_data``
     - in
     - 256
     - feature, weight row, or shifts in bits 7:0
   * - ``dist_credit``
     - out
     - 1
     - one slice FIFO entry freed
   * - ``red_valid``
     - out
     - 1
     - a result beat
   * - ``red_data``
     - out
     - 96
     - four 24-bit signed outputs, output 4b+k in bits 24k+23 to 24k of beat b
   * - ``red_credit``
     - in
     - 1
     - one reducer join-buffer place freed

A slice receives the edges of the types that it owns, every close, and the configuration writes
addressed to it. The top sends an edge or close of a slot no sooner than twelve cycles after the slice's
last beat of that slot's previous destination, and a weight or shift write no sooner than twelve cycles
after the last beat of every destination closed before it. Each slice's input FIFO has eight places, and
the top's credit counter for it starts at eight. Each slice sends a destination's 32 outputs as eight
beats, b = 0 to 7 in order, and holds four output credits after reset, one for each place of its join
buffer in the reducer.

Inside a slice, the outcome where requests meet on one resource is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - merge read and merge write on one bank in one cycle
     - the write takes its fixed slot; the read waits a cycle in its capture register (bank-conflict
       stall), and a packet that ends the next run of that type slot waits at the slice FIFO head
   * - transform read and merge write on one bank
     - the write goes first; the transform read waits
   * - transform read and merge read in one cycle
     - the merge read goes first; the transform read waits
   * - a close whose destination is held in both combining registers
     - two merges, type slot 0 first, then type slot 1, then the close marker
   * - transform read of a slot and a merge of the same slot
     - cannot meet: a close enters the transform queue only from the write stage of its last merge
   * - merge of an entry still in the read-to-write window
     - cannot meet with grouped input, since every entry receives one run; with ungrouped input the
       later merge reads the sum without the earlier run, which is lost
   * - an entry that was never merged since its last transform read or reset
     - reads as zero
   * - beat b from some slices but not all
     - the reducer waits until beat b is present from all eight

Scan
----

In mode ``shift`` the four cluster chains shift at 100 MHz from ``scan_in[k]`` to ``scan_out[k]``. Chain k
runs through the top's own segment k, then the eight chains of slice 2k and the eight chains of slice 2k+1
in series. The chains are inserted after synthesis and are not part of the functional specification.
