Slice pipeline
==============

The slice takes one packet a cycle from the distributor into an eight-place input FIFO. Edges add into
one combining register per type slot. When a run ends, its sum moves to a capture register of the same
type slot, and the bank scheduler merges it into the partial-sum store by a read-modify-write with the
read at edge R and the write at R+4. A close sends a marker down the same pipeline after the merges of
its destination, and the marker enters the transform queue as it leaves the write stage. The scheduler
then reads both entries of the destination into ``u_transform``, which returns eight beats on ``red_*``.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_input``
     - ``rtu_input_fifo``
     - port registers, 7 storage places and the head register, ``dist_credit``
   * - ``u_aggregator``
     - ``rtu_aggregator``
     - head flags, input stall, combining registers, capture registers, run adder, merge adder
   * - ``u_scheduler``
     - ``rtu_bank_scheduler``
     - issue arbitration, bank control registers, window tags, entry valid bits, marker queue, transform queue
   * - ``u_store``
     - ``rtu_psum_store``
     - ``u_bank0_lo`` .. ``u_bank3_lo``, ``u_bank0_hi`` .. ``u_bank3_hi``, column read muxes, read and write data registers
   * - ``u_transform``
     - ``rtu_transform``
     - shift, transform array, weight SRAM, output FIFO


Entry (slot s, type slot t) has the tag {s, t}. Its bank is tag[1:0] = {s[0], t} and its row is
tag[7:2] = s[6:1]. Each column carries one 256-bit read bus and one 256-bit write bus, so the store
reads one entry and writes one entry a cycle, in different banks.

Input path
----------

We register every port. ``rst_n`` enters ``reset_n``, and ``dist_*`` and ``red_credit`` enter flops gated by
``reset_n``. The FIFO has 7 storage places plus the head register, 8 places in all. An empty store lets
the port register straight through to the head. The head is freed when the aggregator pops it, and
``dist_credit`` is the registered pop, so exactly one credit leaves for every packet.

A storage place is written with every packet that arrives while it is the write place, also one that goes
straight to the head, and only a packet that stays in the store moves the write pointer. So each place's
clock gate is enabled from the port and pointer flops alone and is not in the input stall's fanout, which
the ECO lengthens (DR-16). The copy left in a free place is never read. It costs one place write a packet
while the store is empty.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - c
     - ``dist_valid`` at the slice port
   * - c+1
     - packet in the port register
   * - c+2
     - packet in the head register (empty store), popped unless stalled
   * - c+3
     - ``dist_credit`` high at the port


The slice therefore holds a credit for 3 cycles. Eight credits sustain one packet a cycle while the
whole loop, from the cycle the distributor spends a credit to the first cycle it can spend it again, is
at most 8 cycles. A unit testbench, not kept in the repository, measured no lost cycle with one register stage each way outside
the slice (a 7-cycle loop) and lost cycles with two stages each way (a 9-cycle loop).

As a packet loads into the head, the aggregator registers what it needs (``head_edge``, ``head_close``,
``head_capture``, ``run_select``). These flags are computed from the next packet and the run state that
the current head leaves behind, so the entry compares never sit behind the stall.

Merge pipeline
--------------

A run ends when an edge of another destination arrives for its type slot, or at the close of its
destination. The run then moves to ``capture0`` or ``capture1`` at the edge that pops the packet (edge A).
A close that ends runs in both type slots fills both capture registers at once.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - action
   * - A
     - capture register, ``capture_pending``
     - run captured, packet popped
   * - A+1 = R-1
     - issue register, bank control registers
     - merge issued (earliest)
   * - R
     - read stage, ``read_select``
     - SRAM samples the read; entry valid bit looked up
   * - R+1
     - read data register
     - column mux output, zero for an entry that is not valid
   * - R+2
     - ``sum_data``
     - 16-bit saturating add of read data and the captured run
   * - R+3
     - write data registers, bank control registers
     - write set up beside the column
   * - R+4
     - SRAM, ``entry_valid``
     - write sampled, valid bit set


The capture register of a type slot is free again in the cycle whose end takes the add, so a second
run of the same type slot can be captured at R+2. Its read then comes no earlier than R+4, and because
a bank written at an edge takes no read at that edge, a read of the same entry comes at R+5 or later.
The valid bit is looked up from the issue register in the cycle before the read, not at the issue
decision, so such a read sees the bit that the write at R+4 has set.

Close markers and transform reads
---------------------------------

A close pushes its slot into a 2-place marker queue as it is popped. A marker is issued only when no
captured run is waiting for issue, so it always follows the merges of its own destination, and it
passes through the same stages with no SRAM access. It enters the 4-place transform queue as it leaves
the write stage (R+4 for the marker), so no transform read can overtake a merge write (DR-1).

The scheduler starts a destination when the queue is not empty and ``load_ready`` is high, reads entry
(s, 0) and then (s, 1), and pops the queue after the second read. A transform read clears the entry's
valid bit and loads zero for an entry that is not valid (DR-2). ``load_valid``, ``load_type`` and
``load_data`` come from the read data stage registers. After the second read the scheduler ignores
``load_ready`` for 3 cycles, because the second ``load_valid`` reaches ``u_transform`` 3 cycles after the read
decision.

For a one-edge destination whose close is popped at edge A with an idle transform, the merge read is
at A+2, the write at A+6, the marker enters the queue at A+7, the transform reads are at A+9 and A+10,
and ``load_valid`` is high in the cycles after A+10 and A+11. With short destinations arriving faster than
the transform, that unit testbench saw results exactly 171, 128 and 103 cycles apart at MACS 12, 16 and 20.

Arbitration
-----------

Every cycle the scheduler picks at most one op for the issue register, in this order:

1. merge of ``capture0``, unless its bank is written at the next edge
2. merge of ``capture1``, under the same condition
3. marker, when no captured run waits for issue
4. transform read, when its bank is not written at the next edge

A bank that takes a write at an edge takes no read then (the bank-conflict rule). A merge that meets a
write on its bank waits a cycle in its capture register. Merges always win over transform reads, and
transform reads only need two cycles in every ceil(2048 / MACS), so the transform is never starved by
the merge traffic of grouped input.

Stalls
------

The input stall ``u_aggregator.input_stall`` is the only stall. It holds the FIFO head (the FIFO's ready
is ``head_pop = head_valid & ~input_stall``) when:

.. list-table::
   :header-rows: 1

   * - head packet
     - stalls while
   * - edge that ends the run of type slot t
     - ``capture_free[t]`` is low (the previous merge of t has not reached its add)
   * - close that ends runs
     - ``capture_free[t]`` is low for one of those type slots
   * - any close
     - ``close_room`` is low (marker queue full, or 4 destinations closed and not yet read by the transform)
   * - configuration write
     - never


``capture_free`` and ``close_room`` are flops in ``u_scheduler``. A transform queue place freed in a cycle
counts for ``close_room`` from the next cycle, so that the flag does not wait for the read arbitration.
A bank conflict reaches the stall through ``capture_free``, because the delayed merge keeps its capture
register busy for longer. Grouped destinations never stall. The input stalls only when runs of one type
slot end less than 4 cycles apart (destinations of very few edges back to back, or interleaved edges),
or when closes outrun the transform by 4 destinations.

Queue depths
------------

.. list-table::
   :header-rows: 1

   * - queue
     - depth
     - note
   * - input FIFO
     - 8 places (``INPUT_DEPTH`` in ``rtu_slice``)
     - distributor credit counter starts at 8
   * - capture registers
     - 1 per type slot
     - 512 bits each
   * - marker queue
     - 2
     - one close a cycle when markers issue at once
   * - transform queue
     - 4 (``TRANSFORM_DEPTH``)
     - counted from the close, returned after the second transform read


Stall signal and window tags
----------------------------

A tag is {slot[6:0], type slot}. Each stage also has a ``*_merge`` bit, which is the one an arriving edge
must be compared against.

.. list-table::
   :header-rows: 1

   * - register (in ``u_scheduler``)
     - stage
   * - ``capture_entry0``, ``capture_entry1`` with ``capture_pending``, ``capture_busy``
     - captured run, type slot 0 and 1, from capture until the add
   * - ``issue_tag``, ``issue_merge``
     - issue register, R-1 to R
   * - ``read_tag``, ``read_merge``
     - read stage, R to R+1
   * - ``data_tag``, ``data_merge``
     - read data stage, R+1 to R+2
   * - ``sum_tag``, ``sum_merge``
     - add stage, R+2 to R+3
   * - ``write_tag``, ``write_merge``
     - write stage, R+3 to R+4


The head's tag is ``u_input.head_entry`` with the type slot given by ``u_aggregator.head_edge[1:0]``
(one-hot, set only for an edge). An ECO hit ORs into ``input_stall``. Every term of ``input_stall`` comes
from a flop through at most two gates.

Reset
-----

``rst_n`` is registered once in the slice (``reset_n``) and then distributed, also to ``u_transform``. Control
state is cleared at the first edge at which ``reset_n`` is low: port valid flags, FIFO pointers and fill,
head flags, runs, capture and marker state, stage valid bits, bank chip and write enables, the transform
queue, the entry valid bits and ``dist_credit``. Data registers and the SRAMs are not reset, and every
entry reads as zero afterwards. An SRAM write already set up in the bank control registers when reset
arrives still completes, which is harmless because the valid bits are cleared.

.. list-table::
   :header-rows: 1

   * - event
     - timing
   * - ``rst_n`` low at the port for 2 cycles
     - every control register cleared
   * - first cycle with ``rst_n`` high at the port
     - logic still in reset, ``dist_valid`` ignored
   * - the next cycle
     - ``dist_valid`` accepted
   * - ``dist_credit``, ``red_valid``
     - low from the second cycle of reset until traffic


A four-state run (Icarus) from an all-unknown start found no unknown on ``dist_credit``, ``red_valid``,
``scan_out``, the SRAM chip and write enables or ``load_valid`` from the third cycle of reset on.

Cell counts
-----------

Yosys ``synth`` and ``abc`` on the ASAP7 SS RVT libraries, flattened:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - flip-flops
     - clock gates
   * - ``rtu_input_fifo``
     - 3,672
     - 2,425
     - 8
   * - ``rtu_aggregator``
     - 8,754
     - 2,583
     - 10
   * - ``rtu_bank_scheduler``
     - 2,149
     - 430
     - 0
   * - ``rtu_psum_store``
     - 2,072
     - 1,024
     - 4
   * - slice without ``u_transform``
     - 16,493
     - 6,464
     - 22
   * - whole slice with ``u_transform`` at MACS 16
     - 28,447
     - 
     - 


The aggregator holds two saturating 16-bit adders per lane (run and merge), about 150 cells a lane. The
capture registers cost 1,024 flops and are what keeps one packet a cycle when every edge goes to one
slice.

Timing estimate
---------------

We placed the slice roughly (8 SRAMs in two columns, global placement, ``repair_design`` and
``repair_timing``, ideal clocks, SS, 5% late derate, 28 ps uncertainty, RVT only). These are estimates
with a typical-only SRAM model.

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack
   * - input stall endpoints (FIFO pointers and head, head flags, capture and marker state, ``close_room``, clock gate enables)
     - about 195 ps
   * - SRAM ``ce_in``, ``we_in``, ``addr_in`` (straight from flops)
     - about 590 ps
   * - bank control register inputs
     - about 230 ps
   * - run and merge adders into ``run_sum*`` and ``sum_data``
     - about -30 ps


The two adders are the critical paths. Each has a 512-load select in front of a 16-bit add with
saturation, which abc maps as about 550 ps at SS RVT. The flow must size these with faster adder
mapping or LVT cells, within the SLVT share.
