Top pipeline
============

The top ``shama_rtu`` holds the link ingress, the configuration decoder, the distributor with its slot table, four column repeaters, the reducer and the result port. The eight slices sit in two rows of four above the 35 um strip along the south edge. Slices 0 to 3 form the south row from west to east and slices 4 to 7 the north row. Repeater group c (``u_column<c>``) serves slices 2c and 2c+1, which are neighbours in one row, and cluster scan chain k runs through the same pair. We also placed the pairs stacked in columns (slice 2c south, 2c+1 above it): the placed top was 67 ps worse, on the reducer's first adder stage (the run table *Runs*). The ingress and distributor belong in the west half of the strip beside ``ing_*``, the reducer and result register in the east half beside ``res_*``.

Units
-----

.. list-table::
   :header-rows: 1

   * - file
     - module
     - contents
   * - rtl/shama_rtu.v
     - ``shama_rtu``
     - clock mux, two reset synchronizers, reset pipeline, unit and slice instances, scan chain wiring
   * - rtl/shama_ingress.v
     - ``shama_ingress``
     - input register, six-place packet store, ``ing_credit``, ``ing_active``, ``ing_error``
   * - rtl/shama_config.v
     - ``shama_config``
     - type map, reducer shift, decoding of the next packet (class, slices, dist_kind)
   * - rtl/shama_distributor.v
     - ``shama_distributor``
     - next and check registers, slot table, decision, slice credit counters, dispatch register
   * - rtl/shama_column.v
     - ``shama_column``
     - repeater registers of one column (both directions)
   * - rtl/shama_repeater.v
     - ``shama_repeater``
     - one-bit register kept as its own hierarchy (slice reset and join credit copies)
   * - rtl/shama_reducer.v
     - ``shama_reducer``
     - join buffers, adder tree, requantization, result register, close order
   * - rtl/rtu_clock_mux.v
     - ``rtu_clock_mux``
     - ``AO22x2_ASAP7_75t_R`` u_mux and ``INVx2_ASAP7_75t_R`` u_select (the platform's Liberty has no mux cell)
   * - rtl/rtu_reset_join.v
     - ``rtu_reset_join``
     - ``AND2x2_ASAP7_75t_R`` u_join of ``rst_n`` and ``gather_rst_n``, so that no restructured logic sits on
       the asynchronous reset path
   * - rtl/rtu_reset_sync.v
     - ``rtu_reset_sync``
     - two ``DFFASRHQNx1_ASAP7_75t_R`` (u_first, u_second), the only asynchronous flop in the platform's Liberty


Ingress and distributor pipeline
--------------------------------

A packet offered with ``ing_valid`` in cycle n moves one register per cycle when nothing waits:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - notes
   * - n+1
     - ``u_ingress.input_valid``, ``input_packet``
     - port register, data unconditional
   * - n+2
     - store place (``u_ingress.g_place[k].packet``)
     - six places, one-hot pointers, one clock gate per place
   * - n+3
     - ``u_distributor.next_*``
     - the FIFO's seventh place; slot decoded to one-hot ``next_select``
   * - n+4
     - ``u_distributor.check_*``
     - the eighth place; slot state, tag match, slice mask and dist_kind looked up on the way in
   * - n+5
     - ``u_distributor.dispatch_*``
     - decision in cycle n+4, one valid bit per slice
   * - n+6
     - ``u_column<c>.dist_*``
     - column repeater; ``dist_valid`` high at the slice port in cycle n+6


So ``ing_valid`` to ``dist_valid`` is 6 cycles. The check register's decision (``go``) needs the slot not closed, the drain for a configuration write, and a credit in every slice the packet goes to. A packet that leaves the check register, forwarded or dropped, returns its link credit: ``ing_credit`` is high in the cycle after it leaves.

The slot table is one gated 11-bit register per slot (tag, open, closed). The check register writes its slot while it holds an edge on a free slot, a close on its own open slot or a close on a free slot (which opens and closes it at once, for a destination with no edges, DR-17), without waiting for slice credits. That is safe because the next packet's lookup is used only once the check register goes, and an open slot has no result to free. A packet for the same slot as the check register takes the new state by forwarding. A configuration write leaves a one-cycle gap behind it so that the next packet sees the new type map. A slot is freed two cycles after its result is taken (result register, then the distributor's return register), and a packet waiting on it proceeds on the cycle after that.

Reducer pipeline
----------------

Each slice has a join buffer of four places that closes its gaps by itself: a beat enters place 3 and moves one place a cycle to place 0, which feeds the tree directly. Places store the complement of their source, because ASAP7's flops have only QN, so the copies need no inverters. The buffers pop together when all eight heads are present and, for a destination's first beat, the result register is free.

.. list-table::
   :header-rows: 1

   * - edge after the pop cycle p
     - register
     - width per lane
   * - p+1
     - ``partial_sum``, ``partial_carry``
     - carry-save reduction 8 to 2 (four full-adder levels), 2 x 25
   * - p+2
     - ``low_sum``, ``high_sum``, ``high_sum_carried``
     - carry-propagate add split at bit 13, 14 + 12 + 12
   * - p+3
     - ``scaled``
     - upper half selected, doubled sum shifted right by r, 26
   * - p+4
     - result register beat (``g_result[b].beat``)
     - round on the low byte and saturate, 8


The doubled sum shifted by r holds floor(sum / 2^r) above bit 0 and the rounding bit sum[r-1] in bit 0, so r = 0 and r > 0 take one path. Only the low byte is incremented, because any value outside [-128, 127] saturates anyway and 127 plus the round shows as a carry into bit 7. With the last slice's last beat on ``red_valid`` in cycle u, ``res_valid`` rises in cycle u+9 (column register, four join places, three tree stages, result register).

We replaced the two-entry skid buffer with a single result register that the first beat of a destination reserves (``result_busy``). The tree therefore never stops, ``res_ready`` reaches only the valid and busy flags, and ``res_*`` come straight from registers. A destination takes at least 103 cycles, and the next one starts one cycle after a result is taken, so the single register costs no throughput.

The close order holds slots only (128 x 7 bits, one clock gate per place). A closed slot keeps its tag in the slot table until the result is taken, so ``res_dest`` is rebuilt from there. The head's slot and tag reach the reducer over four register stages (``order_slot``, ``order_slot_here``, ``order_tag``, ``order_slot_tag``). That is safe because a destination's first beat arrives long after its close and at least eight pops after the previous destination's.

Configuration hold
------------------

A configuration write waits in the check register until ``drained_here`` is set: the close order is empty, no close is on its way into it, and the result register is free. ``drained_here`` is registered at the distributor and also drops for the check register's own close in that cycle, which the reducer cannot yet show. Every configuration write waits for the drain, including the undefined addresses, which are then dropped with ``ing_error``. The type map and reducer shift change on the edge where the write leaves. Weight and shift writes go to their slice as dist_kind 2 and 3 and need that slice's credit.

Reset
-----

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - ``rst_n`` or ``gather_rst_n`` falls (``rtu_reset_join`` feeds both synchronizers)
     - ``ing_active``, ``ing_credit``, ``ing_error`` and ``res_valid`` fall at once, through the synchronizers' asynchronous clear
   * - edge 1 after the fall
     - ``reset_stage_n`` low
   * - edge 2
     - ``reset_n`` (top) and every column's ``slice_rst_n`` low
   * - edge 3
     - top control registers reset, slices' ``rst_n`` flops low
   * - edge 4
     - slice logic reset
   * - edge 1 after the later of the two rises
     - ``u_first``
   * - edge 2
     - ``reset_sync_n`` high
   * - edge 3
     - ``reset_stage_n`` high
   * - edge 4
     - ``reset_n`` and every slice's ``rst_n`` pin high, all on the same edge
   * - edge 5
     - slices' reset flops high, ``u_ingress.active`` high: ``ing_active`` is high from edge 5


A packet offered in the first cycle of ``ing_active`` is accepted. The ingress outputs and ``res_valid`` are gated by the synchronizer outputs, so they are low for the whole of the reset, and no port moves a transfer while the logic behind it is in reset. The result port has its own synchronizer, ``u_result_reset_sync``, because it sits at the far end of the strip from the ingress. The specification's eight cycles cover the synchronizer, the two pipeline registers and the slice's reset flop with three to spare. Wide data registers are not reset.

Credit loops and depths
-----------------------

.. list-table::
   :header-rows: 1

   * - loop
     - places
     - loop as built
     - margin
   * - link (sender to check register)
     - 8: six store places, next, check
     - credit used in cycle n, back in cycle n+5, usable from n+6
     - 2
   * - distributor to slice input FIFO
     - 8 (counter start)
     - counter out for 6 cycles with the slice input FIFO as written
     - 2 (counter never below 2 with every edge to one slice)
   * - slice output to join buffer
     - 4
     - beat in cycle u, credit at the slice port flop at edge u+8
     - 8 beats take about 16 cycles against at least 103 a destination


The slice credit return is the one crossing that is not registered again at the distributor. It selects between two counts made ready from the cycle's dispatch, so it arrives through one mux. Registering it would make the loop 8 cycles, exactly the FIFO depth.

Crossings of the strip
----------------------

Every top-to-slice and slice-to-top wire starts and ends on a register: slice pins connect only to the column registers. Signals that cross the strip between the west and east halves are also registered at the receiving end: freed slot and drain flag (registered in the distributor), close push (registered in the reducer), join credit (``credit_pulse`` in the reducer, then the column copy), the close-order slot and tag (one register each way). The per-column copies of the slice reset and join credit are alike in all four columns, so they sit in ``shama_repeater`` with ``keep_hierarchy``; flat synthesis would otherwise merge them into one register for all eight slices.

Size and timing estimate
------------------------

Flat Yosys synthesis (Kogge-Stone adder map as ORFS uses, ``dfflibmap`` without DFFHQx4, ABC on the SS RVT Liberty), slices as black boxes:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells
     - 26,922
   * - of which pass-through buffers and ties
     - 3,182
   * - flops
     - 11,114, plus 4 synchronizer flops
   * - clock gates (ICGx1)
     - 310


Hierarchical synthesis by unit (boundaries not optimized): reducer 13,627, distributor 6,785, ingress 3,175, four columns 935 each, configuration 361. The flops set the size: join buffers 3,072, ingress store and registers 1,946, column repeaters 1,864, slot table 1,408, close order 896, next, check and dispatch registers about 970, tree 456, result register 272. The plan's 17,000 cells cannot hold these registers with QN-only flops.

Setup at SS, RVT only, 5% OCV, 28 ps uncertainty, no wires, after ``repair_design``: no violation, and the worst register paths keep 225 ps (reducer upper half sum), 241 ps (slot lookup into the check register), 275 ps (lower half sum). The zero-wire figures leave the strip crossings to the wire, which is why those start and end on registers with no logic on either side except the slice credit count.

Checks run
----------

- Lint: ``verilator --lint-only -Wall`` clean on the top's files (with port-only slices).
- A unit testbench with stub slices and a reference of its own, not kept in the repository: basic traffic, back-pressure, extreme values, protocol errors, configuration writes with 128 destinations in flight, every slot busy, reset in mid-traffic and while a result is offered, rounding at the saturation edge, configuration right behind a close and edges right behind a type map write, throughput. Mutants of the rounding, forwarding, drain flag, configuration gap, reservation and reset gating were each caught.
- The same testbench on the real slice RTL (MACS 12): all runs pass, ingress 100% with 171-edge destinations, 171 cycles a destination.
- Icarus four-state run: no control output unknown after reset (seen to fail with a lost reset).
- The project's bench (tb/shama_rtu_tb.sv), built with Verilator: all eight runs passed at that time. The bench is now run by sign-off.
