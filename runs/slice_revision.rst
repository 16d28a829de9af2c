Slice with the revised merge pipeline
=====================================

Runs of 2026-12-24 (UTC) on commit 33869ac and its successors, eight threads, in ``/work/main``. The revision
(DR-14) releases a capture register when its merge issues, carries the run in three stages of run data registers
to the add, and decides the merges of the next cycle a cycle ahead (``merge_ready``, ``capture_free``). Every
timing figure rests on the typical-only SRAM view, derated by 10%, and is an estimate.

Size
----

The flow's synthesis (03:13, ``make build/rtu_slice/1_synth.v``) gives 47,399 cells and 12,865 flops, against
44,030 and 11,331 before the revision: 1,534 run data flops and 3,369 cells more. The area rule of the plan
(slice floorplan) then gives::

    sram 14005 um2, cells 7064 um2, core 206.50 x 207.36 um, 51.7% at 1.15 x cells

so the core grows from 205.42 x 205.20 um to 206.50 x 207.36 um and the die to 210.82 x 211.68 um. That
outline was written to ``flow/rtu_slice/outline.tcl`` before the first placement, which used it, and is now
frozen. The third review estimated about 213 um, by holding the routed utilization at the old outline's; we
kept the plan's area rule, which gives the outline above and a routed utilization of about 54%.

First run of the revision
-------------------------

``make slice`` (03:16), then ``make slice-gds slice-views`` (03:25 to 04:39) and the routed checks.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - other
   * - placement (ideal clocks)
     - +108.5, TNS 0
     - -16.9 before repair
     - 47,483 cells, 49.5% placed, SLVT 16.7%, stall 758 endpoints, worst +281.9
   * - tree and hold repair
     - +44.6
     - FF +14.7, SS +25.1
     - 4,983 hold buffers (2,928 on scan inputs, 2,055 functional, none at the SRAMs)
   * - global route, one repair
     - +9.2
     - FF +5.0 (-4.3 before the repair of 115 cells), SS +18.5
     - 0 overflow on every layer
   * - detailed route (57 min)
     - –
     - –
     - 0 markers, 0 antenna violations
   * - final, extracted
     - +21.2, TNS 0
     - FF +2.2, SS +19.3
     - 54% with the SRAMs (23,231 um2); one slew, 331.6 ps against 320 on a scan input
       (``u_store/write_data_hi[216]``)

On the final database the stall check gives 770 endpoints, worst +171.5 ps (none below 150 ps), the ECO trial
fits (58 cells, no base cell moved, stall +209.2 ps with their loads, and the oversized patch of 170 cells fails
as it must), and the scan shift simulation passes all eight chains (1,609 flops in seven, 1,602 in the eighth).

The stall check's endpoints went from 243 to 758 on the placed slice, because its sources now include the read
data stage's tag and ``merge_ready``, whose fanout is the issue decision for the next cycle. The worst placed
endpoint rose from +220.3 ps to +281.9 ps: the picks now come from flops, and the bank compare sits a cycle
earlier, in front of ``merge_ready`` and ``capture_free`` only.

Scan order after the tree
-------------------------

The scan chains were stitched at placement, one clock-gate domain at a time, but after the tree 5,278 of the
12,865 shift paths crossed from one leaf clock net to another, and 2,928 of the 4,983 hold buffers sat on scan
inputs. A trial of the tree stage (04:04, a copy of the scan database in a folder of its own, three threads)
stitched the chains again after the tree, visiting each leaf once (``restitch_by_leaf`` in
``flow/scan_common.tcl``)::

    chain 0: 1612 flops on 186 leaves
    removed 24 buffers that fed only scan inputs
    traced 12865 flops on 8 chains
    slow: setup WNS 41.7 TNS 0.0, hold WNS 19.8 TNS 0.0 ps
    fast: setup WNS 210.8 TNS 0.0, hold WNS 14.7 TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - tree stage
     - leaf changes on the chains
     - hold buffers
     - on scan inputs
     - functional
   * - placement order (03:31)
     - 5,278
     - 4,983
     - 2,928
     - 2,055
   * - stitched by leaf (04:04 trial)
     - 1,423
     - 3,587
     - 1,631
     - 1,956

The tree stage now does this, and repairs slew to 10% under the limit, since the extracted slew on a scan
input came out 3.6% over it. The second run of the revision (from 04:48) carries both.

Second run of the revision
--------------------------

``make slice-gds slice-views`` from 04:48 on commit b7216af, which reran the back end from the scan stage (the
shared scan procs joined its key). The scan stage gave the same chains as before, and the tree stage stitched
them again by leaf.

.. list-table::
   :header-rows: 1

   * - stage
     - first run (03:25 to 04:36)
     - second run (04:48 to 05:52)
   * - tree: setup SS / hold FF, SS (ps)
     - +44.6 / +14.7, +25.1
     - +41.8 / +14.7, +19.8
   * - tree: cells added by hold repair, hold buffers left
     - 6,950, 4,983
     - 5,887, 3,587
   * - global route: setup SS / hold FF (ps)
     - +9.2 / +5.0 after 115 cells of repair
     - +25.7 / +5.0 after 82 cells of repair
   * - global route overflow
     - 0 on every layer
     - 0 on every layer
   * - detailed route
     - 57 min, 0 markers
     - 50 min, 0 markers
   * - final, extracted: setup SS / hold FF, SS (ps)
     - +21.2 / +2.2, +19.3
     - +48.6 / +0.9, +16.9
   * - final: slew violations
     - 1 (331.6 ps on a scan input)
     - 0
   * - final: area with the SRAMs
     - 23,231 um2, 54%
     - 23,145 um2, 54%

The worst hold path of the final database is a run data register to the next stage's (``issue_run[13]`` to
``read_run[13]``, +0.9 ps at FF), a flop-to-flop path on one leaf. The final SLVT share is 15.1% (8,522 of
56,624 cells).
