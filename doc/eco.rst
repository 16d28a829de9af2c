ECO revision
============

The ECO revision lets the gather engine send the edges of a destination ungrouped. The slice then
compares every merge about to issue with the merges of its own entry that are still ahead of their
write, and holds it in its capture register on a hit, exactly as it holds a merge for a bank conflict.
The hit reaches the input only through ``capture_free``, so a hit stalls the slice FIFO head in the same
way and at the same place as the base revision's bank-conflict stall. Nothing else changes: ports,
packets, queues, results, reset and scan are those of the base revision, as the interface specification
and the slice pipeline notes state them.

Contract
--------

The base revision's link rule for grouped input is dropped. Edges of an open destination may arrive in
any order, interleaved with the edges of other open destinations, until its close. The slot rule stands:
a slot is reused only after its result has been taken, so no edge of a destination arrives after its
close. Every edge is kept in its destination's result, and results still leave one per close, in close
order.

Inside a slice, the interface specification's outcome for a merge of an entry still in the read-to-write
window is replaced by these rows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - merge of an entry whose earlier merge will be in the read or read data stage in the next cycle
     - window hit: the later merge waits in its capture register, and a packet that ends the next run of
       that type slot waits at the slice FIFO head
   * - merge of an entry whose earlier merge will be in the add stage in the next cycle
     - bank conflict, as in the base revision (the same entry is on the same bank)
   * - merge of an entry whose earlier merge will be in the write stage in the next cycle
     - issues, and its read comes after that write

Window compare
--------------

The issue decision of the next cycle (``ready_next``, registered in ``merge_ready`` and ``capture_free``) is
made from the capture entry that each type slot will hold in the next cycle, ``capture_load ? run_entry :
capture_entry``. The patch compares that entry with the tags that two stages will hold in the next cycle:

.. list-table::
   :header-rows: 1

   * - stage in the next cycle
     - tag and valid bit now
     - capture entry compared
   * - read
     - ``issue_tag``, ``issue_merge``
     - of type slot ``issue_tag[0]``
   * - read data
     - ``read_tag``, ``read_merge``
     - of type slot ``read_tag[0]``

A hit clears ``ready_next`` of the stage's type slot. We leave out the other stages for these reasons:

- add stage: a merge of the same entry there is on the same bank, so the base's bank check already
  holds the later merge. A compare there could never change the decision.
- issue stage: the merge there was picked in this cycle, so its capture register is either empty in the
  next cycle or holds a run captured at this edge. Consecutive runs of one type slot always belong to
  different entries, and a run of the same entry can follow only after its close and a new edge of its
  slot, which the slot rule excludes.
- write stage: a merge decided while the other is in the write stage reads after that write and sees its
  valid bit (DR-19).

A merge of an entry therefore issues at least five cycles after the earlier merge of that entry. With d
the cycles from the earlier merge's issue decision to the earliest at which the later one could issue:

.. list-table::
   :header-rows: 1

   * - d
     - held by
     - cycles held
   * - 1
     - (cannot occur)
     - 0
   * - 2
     - read hit, read data hit, bank conflict
     - 3
   * - 3
     - read data hit, bank conflict
     - 2
   * - 4
     - bank conflict (base revision)
     - 1
   * - 5 or more
     - nothing
     - 0

A merge that waits for its window can also meet a bank conflict with another merge of its bank when it
is finally free, which adds one cycle. The cases ``eco_lost_update`` and ``eco_window`` put the first merge
of entry 0 in every stage from read to write and past the window, in both type slots.

Stall rate
----------

Ungrouped traffic is worst for the input when every edge ends the run before it and alternates between
two entries of one type slot on one bank, for instance destinations on slots 0 and 2. Let merge k of that
stream be picked in cycle p(k). It cannot issue before p(k-2) + 5 (window), in p(k-1) + 4 (bank conflict
with the merge before it) or before p(k-1) + 1 (one capture register). From an idle slice this gives
p = 0, 1, 6, 7, 12, 13 and so on, two merges every six cycles. Each merge frees the capture register for
the packet that ends the next run, so the slice pops two packets every six cycles: 33.3% of the cycles,
against 100% for grouped traffic of long destinations.

At one packet a cycle into an idle slice, the first edge starts a run and the next three each capture
a run without waiting. With cycle 0 the first pop, the pops fall in cycles 0, 1, 2, 3, 8, 9, and from
there each pop comes six cycles after the one two before it. The case ``eco_rate`` sends 40 such edges in each type slot.
The bench sees the cluster ports only, where every credit that the sender gets back follows a pop once the
slice holds the link, so it checks each credit's cycle against these pops through the link's latencies.
The first twelve credits come back one a cycle, and from there the credits come in pairs six cycles
apart.

.. list-table::
   :header-rows: 1

   * - traffic in one type slot, one packet a cycle
     - ECO revision
     - base revision
   * - edges alternating between slots 0 and 2 (one bank)
     - 2 pops in 6 cycles
     - 4 pops in 8 cycles, with lost updates
   * - edges alternating between slots 0 and 1 (two banks)
     - 2 pops in 5 cycles
     - 4 pops in 5 cycles, with lost updates
   * - edges cycling through slots 0, 2 and 4
     - 3 pops in 7 cycles
     - 4 pops in 8 cycles, with lost updates
   * - grouped destinations
     - as the base revision
     - see the slice pipeline notes


The first row is the bench's measurement. The other rows come from the same derivation and from a
simulation of the patched RTL that is not kept as a case. Traffic that mixes both type slots does better,
because their banks differ and their capture registers fill each other's gaps.

Implementation
--------------

The RTL change is ``eco/rtl.patch`` on ``rtu_bank_scheduler``. It adds no register, since the base revision
already registers the issue decision that the hit joins. The requirements estimated about 60 gates and
two flops. The patch is 63 cells and no flop.

The layout stage is ``eco/layout.tcl`` on the base's final database. ``eco/window_gates.tcl`` builds the gates
by odb from the register outputs that the compare reads. Every register of the slice is an SDFH with
only a QN output, so the entries and tags are compared in inverted form. The new cells and nets are named
``eco_window_*`` with no hierarchy divider, because the SPEF and Verilog readers would split a name such as
``eco_window/data_hit`` into an instance path and lose its parasitics. The base's next states of
``merge_ready``, ``capture_free`` and ``capture_pending`` are kept and gated, so that no base cell loses its
loads and none is removed:

.. list-table::
   :header-rows: 1

   * - register
     - next state in the ECO revision (r, p, f: the base's next states; h: the hit of the type slot)
   * - ``merge_ready[t]``
     - r[t] & ~h[t]
   * - ``capture_free[0]``
     - f[0] & ~(r[0] & h[0])
   * - ``capture_free[1]``
     - ~p[1] | ~h[1] & (f[1] | r[1] & r[0] & h[0])


The last row holds because a hit of type slot 0 lets a ready merge of type slot 1 issue. In reset r and
p are low and f is high, so the rows need no reset term.

The stage removes the fill, places each new cell where the cells that drive it lie, and legalizes with
every base cell locked, so only the patch moves into the free sites that the floorplan left round the
scheduler. An incremental global route gives new guides to the 116 nets that gained or lost a pin, and
every other net keeps its guide from the base's route. Every signal wire is then destroyed, those of the
clock nets too, and the whole slice is routed again along the guides. The power wiring, the cells and the
clock tree's nets and their rules stay as they are, and the fill is placed again afterwards. The patch adds
no flop, so no leaf or chain changes, and the scan shift simulation runs again on the ECO's netlist to
show it.

We route the whole slice because the router keeps its corner spacing only between the wires that it routes
itself. An earlier version of the stage routed the patch's nets and their neighbours against the base's
wiring, which it held as special wiring, and new wires then passed held ones diagonally closer than the
20 nm of the kit's M2.S.6 and M3.S.6 rules. The whole route needs about 27 GB and an hour at six threads,
so it must not start with less than 30 GB free.

A second session (``eco/hold.tcl``) times the routed slice on its own SPEF and writes the final database.
A hold miss at either corner is mended there by the next slower threshold of the cell that drives the
endpoint. That cell keeps its footprint and pins, so no wire changes and no second detailed route is
needed. A swap that would take setup below zero is undone. Each swapped cell counts as resized against
the limit of 150. After the whole route one scan connection missed hold at FF by 0.2 ps
(``u_transform/u_array/product[9]`` into the SI pin of ``u_aggregator/g_half[1].run0_capture[24]``, with no
gate between the flops), and its launching flop was swapped from ``SDFHx1_ASAP7_75t_L`` to
``SDFHx1_ASAP7_75t_R``.

The top's ECO revision keeps the base top's netlist and layout, and reads the ECO slice's abstract,
Liberty and GDS. Its database (``eco/top_layout.tcl``, ``make eco-top-gds``) is the base top's final DEF
read again on the ECO slice's abstract. The session first compares that abstract's outline and pins with the
base slice's, as the base top's database holds it, and stops on any difference (``make eco-top-layout-test``
moves one pin by 0.1 um and must see it stop); then it checks that the instance, net and port counts match
the base's and gives the block the base's core area, which a DEF does not carry. Its GDS is that layout
streamed with the ECO slice's GDS, and its views are written from the base top's final database timed with
the ECO slice's Liberty, one corner a session (``make eco-top-views``). Its netlist and SPEF are the base
top's. Its configuration freezes the whole top against the base top's database.

Layout results
--------------

The figures come from the layout stage of 19:13 to 20:19 (``make eco-slice``, whole route), its hold
session of 20:30 to 20:34, our own checks of 20:38 to 21:14 and the whole sign-off run of the ECO slice of
20:41 to 21:10, on 2026-12-24 (UTC). The base column is the base slice's whole sign-off run of 06:29 on its
final database of 05:50.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - ECO revision
   * - placed cells
     - 56,624
     - 56,687
   * - cells added or moved (``make eco-count``)
     - not applicable
     - 63 added, 0 moved, 1 resized, 0 removed (64 of the limit of 150)
   * - nets whose wiring differs from the base's (sign-off ``frozen``)
     - not applicable
     - 24,386
   * - flops added, clock tree cells changed, macros moved
     - not applicable
     - 0, 0 of 1,716, 0 of 9
   * - setup and hold slack at SS, mode ``func``
     - +48.6 ps, +16.9 ps
     - +50.5 ps, +19.4 ps
   * - setup and hold slack at FF, mode ``func``
     - +213.9 ps, +0.9 ps
     - +213.8 ps, +5.1 ps
   * - worst setup and hold path through the patch
     - not applicable
     - +174.8 ps into ``capture_free[1]`` at SS, +43.8 ps into ``capture_free[0]`` at FF
   * - stall endpoints at SS (``make eco-stall``)
     - 770, worst +191.2 ps
     - 770, worst +190.8 ps
   * - scan chains (``make eco-scan-sim``)
     - 8 chains of 1,605 to 1,612 flops
     - the same chains, and the shift simulation passes
   * - router markers after the stage's detailed route
     - 0
     - 0
   * - router rule markers on the whole die (sign-off ``routing``)
     - 0
     - 0
   * - kit rules beyond a stock block's (sign-off ``drc``, 97 of 484 windows)
     - none
     - none
   * - static drop, VDD and VSS (sign-off ``ir``)
     - 0.76%
     - 0.76%, 0.72%

The hold stage's own slack report gave the sign-off figures within 0.1 ps. Before the hold stage, FF hold
stood at -0.2 ps on one scan connection (see Implementation). The held route of 15:18 had left 100 router
markers (corner spacing 43 on M2, 45 on M3, one on M4 and one on M5, end of line 10) and 28 M2.S.6 and
M3.S.6 markers in the GDS, and the whole route leaves none.

The sign-off run of 20:41 ended in ``SIGNOFF FAIL`` with no failing figure, because the open list still named
``routing`` and ``drc``. Once those rows were removed, and then the ``record`` row, the run of 22:35 with
``--record`` ended ``SIGNOFF PASS rtu_slice-eco: 30 passed``, and its figures are in ``runs/signoff.csv``. The
slice ECO is signed off, and its whole run in the release run of 2026-12-26 ended ``SIGNOFF PASS rtu_slice-eco:
31 passed``. The top's ECO revision keeps the base top's misses; its run is in the record *Release sign-off,
2026-12-26*.

Verification
------------

.. list-table::
   :header-rows: 1

   * - test
     - base RTL
     - ECO RTL
     - ECO final netlist
   * - ``eco_lost_update``, runs 0, 2, 0 of one type slot one a cycle (the Murphi lost-update trace)
     - fails (first run of entry 0 lost)
     - passes
     - passes
   * - ``eco_window``, the same with 0 to 5 idle cycles, both type slots
     - fails
     - passes
     - passes
   * - ``eco_rate``, worst ungrouped traffic, every credit's cycle checked
     - fails (credits and sums)
     - passes
     - passes in sign-off's gate simulation
   * - fault ``base_scheduler`` (the base scheduler in the patched copy)
     - not applicable
     - caught by ``eco_window``
     - not applicable
   * - faults ``no_read_compare`` and ``no_data_compare``
     - not applicable
     - caught by ``eco_window``
     - not applicable

The ECO's bench runs every base case and ``eco_window`` and ``eco_rate``. ``eco_lost_update`` is the first
segment of ``eco_window`` and is left out of the ECO's runs, because the bench takes twelve runs at most.

``make eco-ungrouped`` runs ``eco_lost_update`` and ``eco_window`` three times with ``eco/ungrouped_sim.py``:
on the base RTL, where both must lose the update of destination 0, on the ECO's RTL and on the ECO's final
netlist, where both must pass. The netlist run puts the final netlist of the ECO slice in all eight slice
instances of the RTL top. It is built with Verilator, with cell models that Yosys writes from the TT Liberty
files without delays, a latch model for the clock gates and the SRAM model of ``sim/``. Held to the ECO's
expectation, the base RTL fails the check.
