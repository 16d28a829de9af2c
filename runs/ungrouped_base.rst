Ungrouped runs on the base revision
===================================

Run: 2026-12-24 04:24 UTC, the bench check of ``rtu_slice`` alone with a copy of ``designs/rtu_slice.json``
under the build folder whose plusargs name only ``eco_lost_update`` and ``eco_window``. The RTL is the revised
merge pipeline of commit 33869ac, and the bench and cases are those of the work tree that adds them. Neither case
is in the base's plusargs, because the base revision relies on grouped input. An earlier run at 04:09, with a
diagnostic copy of the bench that also printed the ``dist_credit`` pulses of slice 0, gave the same results and
the pop cycles below. That copy is not kept, because the bench may not reach inside the design.

Both cases start from an idle slice and send, one packet a cycle, an edge of destination 0, an edge of
destination 2, an optional gap, a second edge of 0, the close of 0 and the close of 2, all of one type slot in
slice 0. ``eco_lost_update`` is type slot 0 with no gap. ``eco_window`` repeats the sequence with gaps of 0 to 5
idle cycles in type slot 0 and then type slot 1. The expected results come from the reference model, which keeps
every run (the ECO revision's sums).

The check failed as expected::

    FAIL  bench        0 of 2 items passed, 46 s
            fail run/test=eco_lost_update: BENCH FAIL, after: destination 0 output 0: 4, expected -4
            fail run/test=eco_window: BENCH FAIL, after: destination 0 output 0: -8, expected -19

The window run's log names results 0, 2, 4 and 6, which are destination 0 at gaps 0 and 1 in both type slots::

    ERROR cycle 1285: result 0: data of destination 0 differ
    ERROR cycle 1695: result 2: data of destination 0 differ
    ERROR cycle 2106: result 4: data of destination 0 differ
    ERROR cycle 2517: result 6: data of destination 0 differ

In ``eco_lost_update`` every one of the 32 outputs of destination 0 differs, and destination 2 is correct:

.. list-table::
   :header-rows: 1

   * - output of destination 0
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - expected (both runs of entry 0)
     - -4
     - 15
     - 11
     - 6
     - 26
     - -10
   * - got on the base
     - 4
     - -1
     - 6
     - 10
     - 7
     - -6

Diagnosis
---------

The ``dist_credit`` pulses of the diagnostic run show the five packets popped in cycles 0 to 4 with no stall.
The edge of 2 in cycle 1 ends the first run of entry 0, whose merge issues in cycle 2, reads at edge 4 and writes
at edge 8. The second edge of 0 ends the run of 2, and the close of 0 in cycle 3 ends the second run of 0. Its
merge issues in cycle 4, while the first merge of 0 is in the read stage. It reads at edge 6 and looks the valid bit up before the
first write has set it, so it adds its run to zero and its write at edge 10 replaces the first merge's sum. We
recomputed the case with the first run of entry 0 dropped: all 32 outputs then equal what the base returned. This
is the loss that the slice specification describes for ungrouped input, and the ECO's compare is there to hold
that second merge.

The window case shows which distances lose the update. Cycles count from the pop of the first edge, and the
pops are those of the five packets in order.

.. list-table::
   :header-rows: 1

   * - gap
     - pops
     - first merge of 0 when the second is decided
     - destination 0, type slot 0
     - destination 0, type slot 1
   * - 0
     - 0 1 2 3 4
     - read stage
     - 30 outputs wrong
     - 31 outputs wrong
   * - 1
     - 0 1 3 4 5
     - read data stage
     - 32 outputs wrong
     - 30 outputs wrong
   * - 2
     - 0 1 4 5 6
     - add stage, so the bank-conflict rule holds the second merge a cycle and it reads after the write
     - correct
     - correct
   * - 3
     - 0 1 5 7 8
     - past the write: the merge of 2 waits for the first merge of 0 on their shared bank, and the close of 0
       waits a cycle at the FIFO head
     - correct
     - correct
   * - 4, 5
     - 0 1 6 7 8, 0 1 7 8 9
     - past the write
     - correct
     - correct

Every wrong result equals the sum without the first run of entry 0, and destination 2 is correct throughout.

Not checked
-----------

The ECO revision is not in the tree yet, so the same two cases have not been run with the compare. Note that no
packet order can give a hit in the issue stage: the merges of one type slot issue in run order at most one a
cycle, and two consecutive runs of a type slot are never of the same entry, so a second merge of an entry comes
at least two cycles after the first. A hit in the add stage is always on the merge's own bank, where the
bank-conflict rule already holds it. The ungrouped cases therefore exercise the read and read data compares only.
