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
A close that ends runs in both type slots fills both capture registers at once. The run leaves its
capture register at the edge at which its merge issues and travels with the merge in the run data
registers (``issue_run``, ``read_run``, ``data_run``, 512 bits each) to the merge adder. A new run of the
same type slot can therefore be captured at the edge at which the previous one issues, and merges of one
type slot can issue on consecutive cycles.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - action
   * - A
     - capture register, ``capture_pending``, ``merge_ready``
     - run captured, packet popped
   * - A+1 = R-1
     - issue register, bank control registers, ``issue_run``
     - merge issued (earliest), capture register free for the next run
   * - R
     - read stage, ``read_select``, ``read_run``
     - SRAM samples the read; entry valid bit looked up
   * - R+1
     - read data register, ``data_run``
     - column mux output, zero for an entry that is not valid
   * - R+2
     - ``sum_data``
     - 16-bit saturating add of read data and the run (add stage)
   * - R+3
     - write data registers, bank control registers
     - write set up beside the column (write stage)
   * - R+4
     - SRAM, ``entry_valid``
     - write sampled, valid bit set


The read-to-write window of an entry is R to R+4. The valid bit is looked up from the issue register in
the cycle before the read, not at the issue decision, so a read issued while a merge of the same entry
is in the write stage sees the bit that the write at R+4 sets.

Grouped input
-------------

The base revision relies on grouped input, in which the edges of one destination arrive back to back
(see the link rules in the interface specification). Each entry then receives exactly one run and one
merge before its close, and its slot is reused only after the transform has read it, so no entry can
enter the read-to-write window twice. The base revision compares no tags.

With ungrouped input the base revision loses updates. Runs of entries 0, 2 and 0 of one type slot,
ending on consecutive cycles, issue three merges on consecutive cycles. The second merge of entry 0 has
its read at R+2 of the first one, before the first one's write at R+4, so it adds its run to the old
sum and the first run of entry 0 is lost. The case ``eco_lost_update`` in ``tests/cases`` is this
sequence. The ECO revision compares each merge about to issue with the tags in the read and read data
stages and holds it on a hit, exactly as a bank conflict holds it. The write stage needs no compare,
because a merge that issues while the other is in the write stage reads after that write (DR-19).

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
the transform, results leave exactly ceil(2048 / MACS) cycles apart (171 at MACS 12).

Arbitration
-----------

Every cycle the scheduler picks at most one op for the issue register, in this order:

1. merge of ``capture0``, unless its bank is written at the next edge
2. merge of ``capture1``, under the same condition
3. marker, when no captured run waits for issue
4. transform read, when its bank is not written at the next edge

A bank that takes a write at an edge takes no read then (the bank-conflict rule), so a merge does not
issue in a cycle in which a merge of its bank is in the add stage. It waits in its capture register.
The merge decisions are made one cycle ahead: in each cycle ``u_scheduler`` works out, from the capture
state of the next cycle and the merge now in the read data stage (the add stage of the next cycle),
whether each capture register's merge can issue in the next cycle, and registers that in
``merge_ready``. The picks, the issue register and the bank control registers therefore start from flops.
Merges always win over transform reads, and transform reads only need two cycles in every
ceil(2048 / MACS), so the transform is never starved by the merge traffic of grouped input.

Stalls
------

The input stall ``u_aggregator.input_stall`` is the only stall. It holds the FIFO head (the FIFO's ready
is ``head_pop = head_valid & ~input_stall``) when:

.. list-table::
   :header-rows: 1

   * - head packet
     - stalls while
   * - edge that ends the run of type slot t
     - ``capture_free[t]`` is low (the previous run of t is captured and its merge does not issue this cycle)
   * - close that ends runs
     - ``capture_free[t]`` is low for one of those type slots
   * - any close
     - ``close_room`` is low (marker queue full, or 4 destinations closed and not yet read by the transform)
   * - configuration write
     - never


``capture_free`` and ``close_room`` are flops in ``u_scheduler``. ``capture_free[t]`` is set when capture
register t will be empty in the next cycle or its merge will issue then, from the same decision as
``merge_ready``. A transform queue place freed in a cycle counts for ``close_room`` from the next cycle,
so that the flag does not wait for the read arbitration. A bank conflict reaches the input only through
``capture_free``, when the next run of the delayed merge's type slot ends in the cycle in which the merge
waits. This is the base revision's only hazard stall, and the ECO's window hit joins it through
``merge_ready`` and ``capture_free``.

One-edge destinations
---------------------

Grouped traffic of one-edge destinations, all of one type slot, is the worst case for the merge
pipeline (DR-20). We take destinations in slots 0, 1, 2, 3 and on, each an edge and then its close, one
packet a cycle, into an idle slice at any MACS from 12 to 20. Cycle 0 is the cycle in which the first
edge is popped.

.. list-table::
   :header-rows: 1

   * - cycles
     - what happens
   * - 0 to 7
     - edges and closes of slots 0 to 3 popped, one a cycle, with no stall
   * - 6, 8
     - merges of slots 2 and 3 find a merge of their bank (slots 0 and 1) in the add stage and wait a
       cycle each. The next run of type slot 0 is captured only by the next close, so the input does
       not stall.
   * - 6 to 9
     - a captured run is pending in every cycle, so the markers of slots 2 and 3 wait and the marker
       queue is full from cycle 8
   * - 8 to 14
     - the edge of slot 4 is popped at 8, and its close waits for ``close_room``: the transform queue
       holds the 4 closes of slots 0 to 3 until the second transform read of slot 0 (cycle 13)
   * - 15
     - close of slot 4 popped
   * - 16 to 20
     - the edge of slot 5 is popped at 16, and its close waits for the second read of slot 1, which
       ``u_transform`` takes into its input registers behind slot 0
   * - 21
     - close of slot 5 popped
   * - from 22
     - one destination every ceil(2048 / MACS) cycles (171 at MACS 12): each close waits for the
       transform to take the destination closed four before it


So the closes of the first six destinations are popped at cycles 1, 3, 5, 7, 15 and 21, and from the
seventh destination on the closes are popped exactly ceil(2048 / MACS) cycles apart. Bank conflicts cost
this traffic no input cycle. The marker queue and the transform queue decide the rate, and in steady
state the transform alone does. The credit that ``dist_credit`` returns for each popped packet follows it
by one cycle, so the same spacing is seen at the slice ports.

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
   * - run data registers
     - 3 stages
     - 512 bits each, issue to add
   * - marker queue
     - 2
     - one close a cycle when markers issue at once
   * - transform queue
     - 4 (``TRANSFORM_DEPTH``)
     - counted from the close, returned after the second transform read


Stall signal and window tags
----------------------------

A tag is {slot[6:0], type slot}. Each stage also has a ``*_merge`` bit, which is the one a merge about to
issue must be compared against in the ECO revision.

.. list-table::
   :header-rows: 1

   * - register (in ``u_scheduler``)
     - stage
   * - ``capture_entry0``, ``capture_entry1`` with ``capture_pending``, ``merge_ready``
     - captured run, type slot 0 and 1, from capture until the merge issues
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
(one-hot, set only for an edge). Every term of ``input_stall`` comes from a flop through at most two
gates. The issue decision for the next cycle (``merge_ready`` and ``capture_free``) is computed from the
capture loads, the capture entries and the read data stage's tag, and the ECO's compare joins it there,
so the patch lengthens no path into the input FIFO.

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
     - low from the third cycle with ``rst_n`` low at the port until traffic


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
