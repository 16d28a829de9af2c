Model checking
==============

The credit link and the slice's merge pipeline were checked in Murphi before their RTL was written. We
keep two models in ``model/murphi``: ``link.m`` holds the messages of the link from the gather engine to
the result port, and ``pipeline.m`` holds one slice's merge read-modify-write pipeline cycle by cycle.
Both are cut to the smallest size at which requests meet on one slot, entry, bank or FIFO place.

``make model`` runs ``model/murphi/run.sh``, which generates each verifier with rumur (Debian package
``rumur``), compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs it with four threads in
``build/murphi``. It is not part of CI. Some runs must fail: they put back a known fault, and the script
checks that the expected check catches it. A run that passes when it should fail, fails on another check,
crashes or runs past five minutes makes the script exit non-zero. Its table is in
``build/murphi/summary.txt``, and every run's trace is in ``build/murphi/NAME.log``.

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

Contents:

* the input FIFO head, which takes one edge or close a cycle when the previous one has left
* the two combining registers, with runs as defined in the interface specification (section Arithmetic)
* the issue register and the window stages P1 to P4, each with its tag (slot, type slot), the run or the
  selected read data or the sum, and the close marker
* four single-ported banks as in the plan: entry (s, t) in bank {s[0], t}, read at edge R, write at
  R+4, a write on a bank blocks a read on it at that edge
* the valid bits, set by the merge write and cleared by the transform read
* the transform queue, the transform's two reads and an engine that takes one destination and finishes
  at any later cycle, which stands for the transform, the reducer and the result port
* the input of the slice: edges and closes of slots 0 and 2 (both in banks 0 and 1), at most two edges a
  destination and type slot, and a slot reopened only after its destination has left the engine

Partial sums are counts of edges, with a value BAD for a stale or overflowed sum. Every entry starts as
BAD with its valid bit clear, as after reset with unknown SRAM contents.

The revision is set by constants. The base revision sends the edges of a destination back to back and has
no patch. The ECO revision interleaves edges freely and compares the edge at the FIFO head with the tags
of the first ``PATCH_STAGES`` stages (issue register first); a hit stalls the edge like a bank conflict.

Checks:

* ownership: an entry is in the issue register and window at most once
* data: each transform read returns exactly the number of edges of that destination and type slot
* DR-2: an entry never merged since its last transform read, or since reset, reads zero
* DR-1: no merge of the entry is in the window or a combining register when the transform reads it
* order: destinations reach the engine in close order
* no two accesses to one bank at one edge, and a valid entry never holds BAD
* the slice can always drain to idle

Runs
----

States and run times are from ``make model`` finished at 21:38 UTC on 2026-12-23, on the work tree of the commit that
added the gather engine's reset, in wall-clock seconds with four threads (one thread for a run that must
fail). The state search takes about a fifth of a passing run. The rest is the drain check, which rumur
runs in one thread.

.. list-table::
   :header-rows: 1
   :widths: 26 36 12 10 16

   * - Run
     - Settings
     - States
     - Seconds
     - Result
   * - ``link``
     - design
     - 5,907,724
     - 101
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
     - base revision
     - 1,623,081
     - 46
     - pass
   * - ``pipeline_eco``
     - ECO revision, patch on all five stages
     - 3,614,265
     - 125
     - pass
   * - ``pipeline_eco_two_tags``
     - ECO, patch on the issue register and P1
     - 4,029,669
     - 150
     - pass
   * - ``pipeline_eco_one_tag``
     - ECO, patch on the issue register only
     - 130,777
     - 2
     - fails (lost update), as expected
   * - ``pipeline_eco_nopatch``
     - ECO input, no patch
     - 890
     - 0
     - fails (ownership), as expected
   * - ``pipeline_eco_nopatch_sum``
     - ECO input, no patch, ownership check off
     - 156,841
     - 2
     - fails (lost update), as expected
   * - ``pipeline_base_unsorted``
     - ECO input, no patch, sums of unsorted destinations not checked
     - 3,277,869
     - 99
     - pass
   * - ``pipeline_dr1``
     - close enters the transform queue from the issue register
     - 1,929
     - 0
     - fails, as expected
   * - ``pipeline_dr2``
     - transform reads an entry without its valid bit
     - 16,913
     - 0
     - fails, as expected

The whole script takes about nine minutes.

In ``pipeline_base_unsorted`` every value of a destination whose edges were not back to back is made BAD,
so that any of it reaching another destination would fail the data check. The run confirms the statement
of the interface specification (section Destinations and slots) that such a sender gets wrong sums only
for the destinations concerned, with results still in close order.

What the models leave out
-------------------------

* Sizes: 2 ingress places (8 in the design), 2 slices (8), one place in each slice FIFO (8) and join
  buffer (4), 2 beats a destination (8), 2 slots (128), 2 tags (512). Every wait in the link is on a
  credit or a slot that a later stage returns without waiting on an earlier one, so we expect the
  results to hold at full size, but the models do not show it.
* Data: every arithmetic value. The link model carries only the destination index as a check, and the
  pipeline model counts edges with no saturation, rounding or lanes.
* The link model has one relation type per slice and no type slots. Slice shifts and the reducer shift
  are not modelled apart from the weight row and the type map, which wait and apply in the same way.
* The link model has no cycle timing and no reset pipeline latency.
* The pipeline model has one slice and no reset after the start. Slots 0 and 1 would give every entry a
  bank of its own, so we use 0 and 2, which share banks and give more conflicts. The two SRAMs of a bank
  are one bank, and the weight SRAM, shifts, multipliers and output FIFO are left out.
* The pipeline model starts the transform reads of the next destination only when the engine is free.
  With two slots the read-ahead adds no case, because both slots are then closed and no merge can run.

Differences from the RTL
------------------------

The models were written before the RTL, and the RTL settled two points differently. The models were not
rerun with these choices, so they are not covered by model checking:

* The RTL gives a merge read its bank ahead of a transform read (decision 6 below chose the opposite).
  The interface specification follows the RTL.
* The RTL holds a finished run in a capture register of its type slot until its add stage, and a close
  marker always follows the merges of its own destination. The pipeline model has no capture register.
  With it, a second merge of an entry reads after the first one's write, so the lost update of
  ``eco_nopatch`` does not occur in the base RTL (the design review's DR-14).

Decisions for the specification
-------------------------------

The models needed these rules, and the interface specification should state each of them:

#. A configuration write to an undefined address (``ing_dest[15:12]`` 4 to 15) waits for the drain like
   every configuration write, then is dropped with its credit returned and ``ing_error`` set.
#. ``ing_active`` never rises before the first cycle in which the ingress accepts a packet. If it rises one
   cycle early, the sender's first packet is discarded and its credit is lost for good
   (``link_early_active``). Rising later is safe.
#. ``ing_active`` may fall up to one cycle after the ingress has entered reset. A packet sent in that
   cycle is discarded, which is harmless because the sender then drops every credit. ``ing_credit`` is
   never high in a cycle in which ``ing_active`` is low.
#. An edge is steered by the type map in force when it leaves the ingress FIFO. A destination that is
   open across a type-map write keeps its earlier edges of that type in the old slice and type slot,
   where they are shifted and transformed with that slice's configuration, and its later edges go to the
   new one. The specification says only that open destinations finish with the new configuration, which
   leaves this case open.
#. The bank scheduler issues one merge a cycle. A close whose destination holds both combining registers
   takes two cycles at the slice FIFO head: type slot 0 merges first, and type slot 1 carries the close
   marker. A close with no merge sends its marker alone in one cycle and never stalls.
#. A transform read takes its bank ahead of a merge read in the same cycle, and the merge read waits (a
   bank-conflict stall). This bounds the read-ahead of the next destination. The specification gives
   only write against transform read.
#. A merge samples the entry's valid bit at its read edge and carries it with the tag. A transform read
   samples and clears it at its own read edge.
#. The bank-conflict stall is decided against P3, the stage that writes at the next edge, so the issue
   register never holds a read that meets a write.
#. The ECO patch compares the edge at the slice FIFO head, in the cycle in which it would leave, with the
   tags of the issue register and the window as they are in that cycle. With this timing the issue
   register and P1 are enough (``pipeline_eco_two_tags``): a hit in P2 meets its own write and is held by
   the bank-conflict stall, and P3 and P4 are written before any new read. The issue register alone is
   not enough (``pipeline_eco_one_tag``). Comparing all five stages, as planned, is correct and costs up
   to three more stall cycles per hit. If the comparison moves to another cycle, the minimum must be
   checked again.

Counterexamples and bench tests
-------------------------------

In the pipeline cases, destinations 0 and 2 use slots 0 and 2, which share banks 0 and 1 of a slice. In
the link cases, destinations 5 and 133 share slot 5. Each case should become a bench test with the
stimulus given. Distinct features per edge make a lost or extra edge visible in the result.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Trace
     - Bench test
   * - Lost update without the patch (``pipeline_eco_nopatch_sum``)
     - One slice, one type slot, one packet a cycle: edge of 0, edge of 2, edge of 0, close of 0. The
       second merge of entry (0, t) reads before the first has written, so the first run is lost and the
       result of 0 lacks its first edge. With the ownership check on, the run stops one cycle after the
       second merge of (0, t) is issued (``pipeline_eco_nopatch``).
     - ECO revision: that sequence from an idle slice, then close of 2. Both results must contain every
       edge. The base revision gives a wrong result for 0 only.
   * - Lost update with the issue register alone (``pipeline_eco_one_tag``)
     - Edge of 0, edge of 2, one idle cycle, edge of 0, close of 0. The hit is in P1.
     - ECO revision: the same with 0 to 5 idle cycles before the second edge of 0, so that the hit falls
       in each stage of the window in turn.
   * - DR-1 (``pipeline_dr1``)
     - One edge of 0, then its close, with the transform idle. The transform reads the entry before the
       merge has written it.
     - A one-edge destination closed at once after an idle transform; its result must contain the edge.
   * - DR-2 (``pipeline_dr2``)
     - After reset, with stale SRAM contents, a close reaches a slice that has no edges of that
       destination. The transform reads the stale entries.
     - From a random SRAM start, a destination whose only edge goes to another slice. The first slice must
       contribute zero, so the result equals the other slice's contribution alone.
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
