Model checking
==============

The credit link and the slice's merge pipeline are checked in Murphi. We keep two models in
``model/murphi``: ``link.m`` holds the messages of the link from the gather engine to the result port,
and ``pipeline.m`` holds one slice's merge read-modify-write pipeline cycle by cycle, in both revisions.
Both are cut to the smallest size at which requests meet on one slot, entry, bank or queue place.

``make model`` runs ``model/murphi/run.sh``, which generates each verifier with rumur (Debian package
``rumur``), compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs it in ``build/murphi`` with
``MURPHI_THREADS`` threads (3 unless set). Names of runs given to the script select those runs. It is not
part of CI. Some runs must fail: they put back a known fault or feed the base revision the input it
does not accept, and the script checks that the expected check catches it. A run that passes when it
should fail, fails on another check, crashes or runs past five minutes makes the script exit non-zero.
Its table is in ``build/murphi/summary.txt``, and every run's log, with the full trace of a failing run,
is in ``build/murphi/NAME.log``.

Link model
----------

Contents:

* the sender with its credit count and its own view of ``ing_active``; it may send any packet at any time
  while it holds a credit
* the link wires (one packet, pending ``ing_credit`` pulses), ``ing_active`` and ``ing_error``
* the ingress FIFO (2 places), with a credit returned for every packet that leaves it
* the slot table (2 slots, 2 tags, so indices 0 and 2 share slot 0), the type map and the close-order
  FIFO
* configuration writes of three kinds: a weight row for slice 0, a type-map write that swaps the two
  types between the slices, and an undefined address, all held until the cluster has drained
* the reserved packet kind
* two slices, each with a one-place input FIFO and its distributor credit, its open sums, a transform
  queue and two beats a destination with one output credit
* the reducer's join buffer (one place per slice), the reducer and a one-place result buffer, with
  ``res_ready`` free
* a cluster reset at any time, and a reset of the gather engine at any time, which drops the sender's
  credits and, through ``gather_rst_n``, resets the cluster too; at most two resets of either kind in a run
* a close of a free slot, which opens and closes the slot at once (a destination with no edges)

Every component moves on its own, so every order of independent events is explored. The one timing
assumption is that a reset ends only after the sender has seen ``ing_active`` low and the packet it may
have sent in that cycle has been discarded. The minimum reset length of eight cycles gives this.

Checks:

* no ingress FIFO, slice FIFO, join buffer or close-order FIFO overflows, and the sender's credits plus
  packets in flight never exceed the free ingress places, also across a reset (DR-6)
* no credit is lost: with ``ing_active`` high and seen, credits plus packets in flight equal the depth
* an edge never reaches the sum of another destination, and never a slot whose destination is still in
  its transform (DR-5)
* beats of one destination leave every slice together, in close order, and each result is for a closed
  destination and matches the close-order FIFO
* a configuration write applies only when no earlier-closed destination is still waiting, and a weight
  row reaches its slice only when that slice has no transform left (DR-4)
* a message that its receiver does not expect stops the run: a credit beyond the sender's limit or while
  it holds none, a credit beyond a FIFO's depth, a beat for a destination never closed
* the cluster can always drain to idle (every slot free, the sender holding all credits); the resets are
  bounded so that this cannot be reached by a reset

A state reached with resets left is also reached with none left, because a reset at power-up returns to
the power-up state. So the drain check holds without any reset.

Pipeline model
--------------

The model follows the merge pipeline as the slice pipeline specification states it (sections Merge
pipeline, Arbitration and Stalls), and its flags keep their names in ``u_scheduler`` (``merge_ready``,
``capture_free``, ``close_room``, ``load_holdoff``). Cycle n is the cycle after clock edge n, as there.
Every clock cycle is one rule, in which the input may also put one edge or close at the FIFO head for the
next cycle.

Contents:

* the input FIFO head and the input stall. A packet that ends a run of type slot t waits while
  ``capture_free[t]`` is low, and a close also waits while ``close_room`` is low.
* the two combining registers and the two capture registers. A run moves to the capture register of its
  type slot at the edge that pops the packet ending it, and leaves it at the edge at which its merge
  issues. A close that ends runs in both type slots fills both capture registers at once.
* the issue register and the read, read data, add and write stages, each holding a merge, a marker or a
  transform read with its tag (slot, type slot). A merge carries its run in the run data registers up to
  the read data stage and its read data from the read stage on. The add stage holds the sum that the
  write stage writes.
* ``merge_ready`` and ``capture_free``, registered at each edge from the capture registers and the stages
  that the next cycle will have
* the arbitration: merge of ``capture0``, merge of ``capture1``, a marker when no captured run waits, a
  transform read. No merge or transform read issues in a cycle in which a merge of its bank is in the
  add stage (the bank-conflict rule).
* the banks, with entry (s, t) in bank {s[0], t}, read at edge R and written at R+4, and the valid bits,
  set by the merge write and cleared by the transform read, and sampled with each read
* the 2-place marker queue, the 4-place transform queue with a place reserved by the close and returned
  by the second transform read, ``close_room``, the transform reads of type slot 0 and then 1, and the
  3 cycles of ``load_holdoff``
* the transform input registers (``loaded``), which the transform takes at any later cycle. The slot is
  free for a new destination from then on. A later result would only delay a reuse that the sender may
  delay anyway.
* the input: edges and closes of two slots, at most two edges a destination and type slot, and a slot
  reused only after the transform has taken its destination. Grouped input keeps the base revision's
  rule (no edge of a destination once an edge of another has arrived). Ungrouped input interleaves
  freely.

Both slots are even (0 and 2 in the traces), so the two entries of one type slot share a bank and meet
in every bank conflict. The slots are a scalarset, which halves the states. Partial sums are counts of
edges, with a value BAD for a stale or overflowed sum. Every entry starts BAD with its valid bit clear,
as after reset. A transform read leaves BAD behind, which the valid bit keeps from being read.

The ECO revision is the constant ``ECO`` with ``COMPARE_ISSUE`` to ``COMPARE_WRITE``. A merge is held in its
capture register while a merge of its entry is in a compared stage, by one comparator a stage that
compares the stage's tag with the capture tag of the stage's own type slot. The hold acts like a bank
conflict, so it reaches the input through ``capture_free``.

Checks:

* ownership: a merge never samples its read while an earlier merge of its entry is in the read, read
  data, add or write stage (the lost update, caught where it starts). A capture register is loaded only
  when it is empty or its merge issues at that edge. A bank takes one access at an edge.
* data: each transform read returns exactly the edges of its destination and type slot, and a valid
  entry never holds BAD
* DR-2: an entry not merged since reset or its last transform read reads zero
* DR-1: at a transform read no merge of the entry is in a stage, a capture register or a combining
  register
* order: destinations reach the transform in close order
* queues: neither queue overflows, and the transform input is not loaded again before the transform has
  taken it
* the issue register never holds a merge of the entry that waits in the capture register of its type
  slot
* deadlock: the slice can always drain to idle (a liveness property)

Every passing run must also reach these cases (rumur fails a cover that is never hit, so a case that a
run cannot reach is written to hold there):

* a bank conflict holds a merge, a held merge stalls the input (ungrouped input only), a close waits
  for ``close_room`` (when the queues can fill), both capture registers wait, a marker waits behind a
  captured run, and a transform read waits for a merge write
* in the ECO revision, a compare holds a merge at the read stage, and one holds it at the read data
  stage

A fault is put back by the constant ``FAULT`` (the list is in ``pipeline.m``), and ``HOLDOFF`` sets
``load_holdoff``.

Runs
----

The figures are from ``make model`` started at 04:33 UTC on 2026-12-24 and finished at 04:42, on the work
tree of the merge pipeline revision, in wall-clock seconds with three threads (one thread for a run that
must fail, so that its trace is a shortest one). The machine was shared with other jobs. In the runs that
pass, the state search takes between a seventh and a third of the time, and the rest is the drain check,
which rumur runs in one thread.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 8 10

   * - Run
     - Settings
     - States
     - Seconds
     - Result
   * - ``link``
     - design
     - 5,907,724
     - 109
     - pass
   * - ``link_dr4``
     - configuration write not held
     - 739
     - 0
     - fails, as expected
   * - ``link_dr5``
     - edge for a slot open under another tag forwarded
     - 2,517
     - 0
     - fails, as expected
   * - ``link_dr5_stall``
     - that edge stalled instead of dropped
     - 92,867
     - 1
     - fails (deadlock), as expected
   * - ``link_dr6``
     - sender keeps its credits across a reset and the cluster grants a full FIFO
     - 26
     - 0
     - fails, as expected
   * - ``link_early_active``
     - ``ing_active`` rises one cycle before the ingress accepts
     - 520
     - 0
     - fails, as expected
   * - ``link_gather_reset``
     - the gather engine resets alone and the cluster is not told
     - 42
     - 0
     - fails, as expected
   * - ``pipeline_base``
     - base, grouped input, three slots
     - 2,876,171
     - 175
     - pass
   * - ``pipeline_base_short_queues``
     - base, grouped input, both queues of one place
     - 21,898
     - 1
     - pass
   * - ``pipeline_base_ungrouped``
     - base, ungrouped input
     - 6,032
     - 0
     - fails (lost update), as expected
   * - ``pipeline_base_ungrouped_sum``
     - the same with the ownership check off
     - 198,442
     - 3
     - fails (wrong sum), as expected
   * - ``pipeline_base_ungrouped_others``
     - the same, sums of ungrouped destinations not checked
     - 487,088
     - 26
     - pass
   * - ``pipeline_eco``
     - ECO, ungrouped input, compare at issue, read, read data and add
     - 240,348
     - 13
     - pass
   * - ``pipeline_eco_short_queues``
     - the same with both queues of one place
     - 189,738
     - 12
     - pass
   * - ``pipeline_eco_no_read``
     - ECO without the read stage compare
     - 5,956
     - 0
     - fails (lost update), as expected
   * - ``pipeline_eco_no_data``
     - ECO without the read data stage compare
     - 13,815
     - 0
     - fails (lost update), as expected
   * - ``pipeline_eco_no_issue``
     - ECO without the issue register compare
     - 240,348
     - 14
     - pass
   * - ``pipeline_eco_no_add``
     - ECO without the add stage compare
     - 240,348
     - 14
     - pass
   * - ``pipeline_eco_read_data``
     - ECO comparing the read and read data stages only
     - 240,348
     - 13
     - pass
   * - ``pipeline_eco_with_write``
     - ECO comparing the write stage as well
     - 244,965
     - 15
     - pass
   * - ``pipeline_dr1``
     - marker enters the transform queue from the issue register
     - 4,530
     - 0
     - fails, as expected
   * - ``pipeline_dr2``
     - transform read ignores the valid bit
     - 12,876
     - 0
     - fails, as expected
   * - ``pipeline_merge_valid``
     - merge read ignores the valid bit
     - 7,537
     - 0
     - fails, as expected
   * - ``pipeline_bank_rule``
     - merge ignores the bank-conflict rule
     - 7,664
     - 0
     - fails, as expected
   * - ``pipeline_capture_free``
     - ECO, ``capture_free[1]`` ignores the priority of ``capture0``
     - 29,178
     - 0
     - fails, as expected
   * - ``pipeline_marker_room``
     - ``close_room`` ignores a full marker queue of one place
     - 180
     - 0
     - fails, as expected
   * - ``pipeline_transform_room``
     - ``close_room`` ignores a full transform queue of one place
     - 89
     - 0
     - fails, as expected
   * - ``pipeline_close_run``
     - a close leaves its run in the combining register
     - 176
     - 0
     - fails, as expected
   * - ``pipeline_reserved``
     - a transform queue place of one is never returned
     - 21,164
     - 2
     - fails (drain), as expected
   * - ``pipeline_marker_order``
     - newest marker issued first
     - 20,212
     - 0
     - fails, as expected
   * - ``pipeline_holdoff``
     - ``load_holdoff`` of 2 cycles
     - 25,740
     - 0
     - fails, as expected

The whole script took nine minutes.

Lost update in the base revision
--------------------------------

With ungrouped input the base revision loses an update, and the shortest case is the one that the plan
predicts: runs of entries 0, 2 and 0 of one type slot ending on consecutive cycles. The trace of
``pipeline_base_ungrouped`` is below, for type slot 0 from an idle slice. Each packet is at the slice
FIFO head in its cycle and is popped at the next edge, and the stage columns give the slot of the merge
in that stage.

.. list-table::
   :header-rows: 1

   * - Cycle
     - FIFO head
     - Combining register
     - Capture register
     - Issue
     - Read
     - Read data
   * - 1
     - edge (0, 0)
     -
     -
     -
     -
     -
   * - 2
     - edge (2, 0)
     - 0
     -
     -
     -
     -
   * - 3
     - edge (0, 0)
     - 2
     - 0
     -
     -
     -
   * - 4
     - edge (2, 0)
     - 0
     - 2
     - 0
     -
     -
   * - 5
     -
     - 2
     - 0
     - 2
     - 0
     -
   * - 6
     -
     - 2
     -
     - 0
     - 2
     - 0

The SRAM samples the read of the first merge of entry (0, 0) at edge 5 (R) and its write at edge 9 (R+4).
It samples the read of the second one at edge 7, which is R+2, while the first is in the read data stage.
The valid bit is still clear, so the second merge adds its run to zero, and its write at edge 11 leaves 1
in the entry where 2 edges arrived. The run stops at edge 7 on the ownership check. With that check off
(``pipeline_base_ungrouped_sum``) the close of 0 follows at the head in cycle 5, and the transform read
of (0, 0) at edge 14 returns 1. ``pipeline_base_ungrouped_others`` shows that with ungrouped input the
base revision gets wrong sums only for the destinations whose edges were not back to back, with results
still in close order, as the interface specification (section Destinations and slots) states.

ECO compare
-----------

The ECO revision keeps every update with ungrouped input (``pipeline_eco``), and it reaches holds at the
read stage and at the read data stage (in 1,769 and 5,117 of its states). Only those two comparators are
needed:

* Without the read stage compare, the lost-update case of the base fails in the same way
  (``pipeline_eco_no_read``). Without the read data stage compare, the same runs with one idle cycle
  before the second edge of 0 fail (``pipeline_eco_no_data``).
* The issue register never holds a merge of the entry that waits in the capture register of its type
  slot. Two runs of one entry always have a run of another entry of their type slot between them, and
  each run holds the capture register for at least one edge, so the two merges issue at least two
  cycles apart. The model checks this as an invariant in every run.
* A hit in the add stage is always also a bank conflict, because an entry has one bank.
* A merge decided while the other is in the write stage reads after that write and sees its valid bit.

So ``pipeline_eco_no_issue``, ``pipeline_eco_no_add`` and ``pipeline_eco_read_data`` pass with exactly the
states of ``pipeline_eco``, which shows that the issue and add comparators never change what the slice
does. Comparing the write stage as well is also correct (``pipeline_eco_with_write``) and only adds
stall cycles. The planned four comparators are therefore correct, and two would do.

What the models leave out
-------------------------

Link model:

* Sizes: 2 ingress places (8 in the design), 2 slices (8), one place in each slice FIFO (8) and join
  buffer (4), 2 beats a destination (8), 2 slots (128), 2 tags (512). Every wait in the link is on a
  credit or a slot that a later stage returns without waiting on an earlier one, so we expect the
  results to hold at full size, but the model does not show it.
* Data: the link model carries only the destination index as a check.
* The link model has one relation type per slice and no type slots. Slice shifts and the reducer shift
  are not modelled apart from the weight row and the type map, which wait and apply in the same way.
* The link model has no cycle timing and no reset pipeline latency.

Pipeline model:

* Slots: two (128 in the design), and three in ``pipeline_base``. All are even, so the model has no
  alternating bank pairs and every entry of a type slot meets the others in one bank. An ECO run with
  three slots did not finish in ten minutes, and one with three edges a destination and type slot took
  about five and a half minutes, so the ECO runs keep two slots and two edges.
* Queues: with two slots the marker queue and the transform queue never fill. ``pipeline_base`` fills the
  marker queue with three slots, and the two short-queue runs cut both queues to one place so that a
  close waits for ``close_room`` with two slots.
* Grouped input needs five runs of one type slot ending on consecutive cycles before a bank-conflict
  hold reaches the input stall. No grouped run has that many slots, so only the ungrouped runs reach
  that stall.
* Data: sums are counts of edges, with no lanes, saturation or rounding.
* The input FIFO is its head register alone, with no credits and no configuration packets. There is one
  slice and no reset after the start.
* The transform is its input registers alone. The shift, the multipliers, the weight SRAM, the output
  FIFO and the reducer are left out, and a slot is free again as soon as the transform takes its
  destination.
* The two SRAMs of a bank are one bank.

Decisions for the specification
-------------------------------

The models needed these rules, and the specification should state each of them:

#. A configuration write to an undefined address (``ing_dest[15:12]`` 4 to 15) waits for the drain like
   every configuration write, then is dropped with its credit returned and ``ing_error`` set.
#. ``ing_active`` never rises before the first cycle in which the ingress accepts a packet. If it rises one
   cycle early, the sender's first packet is discarded and its credit is lost for good
   (``link_early_active``). Rising later is safe.
#. ``ing_active`` falls as soon as either reset input falls, and ``ing_credit`` is never high in a cycle
   in which ``ing_active`` is low.
#. An edge is steered by the type map in force when it leaves the ingress FIFO. A destination that is
   open across a type-map write keeps its earlier edges of that type in the old slice and type slot,
   where they are shifted and transformed with that slice's configuration, and its later edges go to the
   new one. The specification says only that open destinations finish with the new configuration, which
   leaves this case open.
#. A close whose destination holds both combining registers moves both runs to the capture registers
   at the edge that pops it. Type slot 0 merges first, then type slot 1, then the marker. A close with
   no run sends its marker alone and never waits for a capture register.
#. A merge takes its bank ahead of a transform read in the same cycle, and a transform read also waits
   while a marker is ready. A transform read waits for a merge write on its bank like a merge does.
#. The valid bit is sampled with the read, from the issue register, and a transform read clears it at
   its own read edge. A merge decided while a merge of its entry is in the write stage reads after that
   write and sees the bit set.
#. ``merge_ready`` and ``capture_free`` are registered from the capture registers and the stages of the
   next cycle. Worked out so, they hold exactly the bank-conflict rule and the ECO compare, and no bank
   or capture register check fails. ``capture_free[1]`` must include the priority of ``capture0``: when
   both merges are ready, ``capture1`` is not free (``pipeline_capture_free``).
#. The ECO compare needs the read and read data stages only, as shown above. The planned compare at the
   issue, read, read data and add stages is correct.
#. ``load_holdoff`` of 3 cycles is the least that works. With 2 cycles the next destination's first load
   reaches the transform input registers while they still hold a destination that the transform has not
   taken (``pipeline_holdoff``).

Counterexamples and bench tests
-------------------------------

In the pipeline cases, destinations 0, 2 and 4 use slots 0, 2 and 4, which share banks 0 and 1 of a
slice, and a packet is written (slot, type slot). Each packet is at the slice FIFO head in the cycle
given, from an idle slice after reset. With an empty FIFO a packet reaches the head two cycles after
``dist_valid``, so the same sequence at the slice port two cycles earlier gives these cycles. In the
link cases, destinations 5 and 133 share slot 5. Each case should become a bench test with the stimulus
given. Distinct features per edge make a lost or extra edge visible in the result. The drain failure of
``pipeline_reserved`` has no short trace, and the sustained workload covers it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Trace
     - Bench test
   * - Lost update in the base (``pipeline_base_ungrouped``, ``pipeline_base_ungrouped_sum``,
       ``pipeline_eco_no_read``)
     - Edge (0, 0) in cycle 1, edge (2, 0) in 2, edge (0, 0) in 3, edge (2, 0) in 4. The second merge
       of (0, 0) reads at edge 7, two cycles after the first, before its write at edge 9. In the sum
       run the close of 0 follows in cycle 5.
     - That sequence, then the closes of 0 and 2, in each type slot. On the base revision the result of
       0 lacks the edge of cycle 1. On the ECO revision both results contain every edge, and the close
       of 2 waits at the head while the second merge of 0 is held. Ending the third run with the close
       of 0 in cycle 4 gives the same timing.
   * - Read data stage compare left out (``pipeline_eco_no_data``)
     - Edge (0, 0) in cycle 1, edge (2, 0) in 2, none in 3, edge (0, 0) in 4, edge (2, 0) in 5. The
       second merge of (0, 0) is decided in cycle 6 with the first in the read data stage.
     - ECO revision: the runs 0, 2, 0 with 0 to 5 idle cycles before the second edge of 0, in each type
       slot, then the closes. Gaps 0 and 1 hold the merge at the read and read data stages, gap 2 meets
       the bank-conflict rule, and from gap 3 on the merges do not meet. Every result must contain every
       edge.
   * - DR-1 (``pipeline_dr1``)
     - Edge (0, 0) in cycle 1, edge (2, 0) in 2, close of 0 in 3. With the marker taken from the issue
       register, the transform read of (0, 0) samples at edge 8 while the merge is in the add stage
       (cycle 7).
     - A one-edge destination closed at once after an idle transform. Its result must contain the edge.
   * - DR-2 (``pipeline_dr2``)
     - Close of 0 in cycle 1 after reset, with stale SRAM contents. The transform reads them.
     - From a random SRAM start, a destination whose only edge goes to another slice. The first slice
       must contribute zero, so the result equals the other slice's contribution alone.
   * - Merge of an entry that is not valid (``pipeline_merge_valid``)
     - Edge (0, 0) in cycle 1, edge (2, 0) in 2 after reset. The merge of 0 adds the stale contents.
     - From a random SRAM start, the first destinations after reset must have exact sums.
   * - Bank conflict (``pipeline_bank_rule``)
     - Edge (0, 0) in cycle 1, edge (2, 0) in 2, close of 2 in 6. The merge of 2 is ready in cycle 7
       while the merge of 0 is in the add stage. Without the rule both use bank 0 at edge 9.
     - That sequence, then the close of 0, in each type slot. Both results must contain their edge.
   * - Priority in ``capture_free`` (``pipeline_capture_free``)
     - ECO revision: edge (0, 0) in cycle 1, edge (2, 0) in 2, none in 3 and 4, edge (2, 1) in 5, edge
       (0, 0) in 6, edge (0, 1) in 7, edge (2, 1) in 8. In cycle 8 both merges are ready, ``capture0``
       wins, and the edge at the head ends the run of (0, 1), so it must wait.
     - ECO revision: that sequence, then the closes of 0 and 2. Both results must contain every edge.
   * - Full marker queue (``pipeline_marker_room``, one place)
     - Edge (0, 0) in cycle 1, close of 0 in 2, close of 2 in 3. The marker of 0 waits behind its
       captured run, and the close of 2 finds the queue full.
     - Edge (0, 0), then the closes of 0, 2 and 4, one a cycle. The close of 4 must wait at the head
       for ``close_room``, and the three results must be right and in close order.
   * - Full transform queue (``pipeline_transform_room``, one place)
     - Close of 0 in cycle 1, close of 2 in 2. The second close finds no place.
     - Closes of five destinations, one a cycle, with the transform busy. The fifth close must wait for
       ``close_room`` until the transform has read the first (DR-20).
   * - Run left behind by its close (``pipeline_close_run``)
     - Edge (0, 0) in cycle 1, close of 0 in 2, edge (2, 0) in 3. The run of 0 is captured a second
       time while its first merge is in the issue register.
     - That sequence, then the close of 2. The result of 0 contains its edge exactly once.
   * - Marker order (``pipeline_marker_order``)
     - Edge (0, 0) in cycle 1, close of 0 in 2, close of 2 in 3. Both markers wait behind the captured
       run of 0, and the marker of 2 issues first.
     - That sequence. The results leave in close order, 0 and then 2.
   * - Transform input overwritten (``pipeline_holdoff``)
     - Close of 0 in cycle 1, close of 2 in 5, and the transform does not take 0. With 2 cycles of
       ``load_holdoff`` the first read of 2 is decided in cycle 12, and its load reaches the transform
       input registers at edge 16 while they still hold 0.
     - Two destinations with edges, closed 4 cycles apart, while the transform is busy with an earlier
       destination. Both results must be right.
   * - DR-4 (``link_dr4``)
     - Edge of 5, close of 5, then a type-map write. Without the hold, the write applies while 5 waits.
     - Edge and close of 5, then a reducer shift or type-map write, with ``res_ready`` held low. The write
       must wait until the result of 5 is taken, and that result must use the old configuration.
   * - DR-5 (``link_dr5``, ``link_dr5_stall``)
     - Edge of 133 opens slot 5, then an edge of 5. Forwarded, it adds into the sum of 133. Stalled, it
       fills the FIFO behind it, the sender runs out of credits and can never send the close of 133
       (deadlock).
     - Edge of 133, then nine edges of 5 and the close of 133 as fast as credits allow. Every edge of 5 is
       dropped with ``ing_error`` set and its credit returned, and the result of 133 contains its own edge
       only.
   * - DR-6 (``link_dr6``)
     - A reset while the sender holds all its credits. If it keeps them and the cluster grants more, the
       next burst overflows the FIFO.
     - Reset the cluster alone in mid-traffic with the sender holding credits and packets in the FIFO.
       After ``ing_active`` rises the sender takes eight credits. A burst of eight must be accepted with
       no overflow, and ``ing_credit`` must return exactly eight.
   * - Gather engine reset alone (``link_gather_reset``)
     - The sender resets while the ingress FIFO is full and sees ``ing_active`` high, so it takes eight
       credits and overruns the FIFO.
     - Hold ``gather_rst_n`` low alone in mid-traffic with the ingress FIFO full behind a waiting slot, and
       again with it empty. No packet may be lost, the sender must take eight credits when ``ing_active``
       rises, and no result of the interrupted layer may leave.
   * - Early ``ing_active`` (``link_early_active``)
     - ``ing_active`` rises one cycle before the ingress accepts. The first packet is discarded and its
       credit never returns.
     - Send a packet in the first cycle in which ``ing_active`` is high after each reset. It must be
       accepted, and its credit must return.
