Top: north row buses over the south row
=======================================

The north row's buses cross the south row on M7, about 216 um with no row for a repeater. On the release top 72
pins miss the 320 ps slew limit at SS (whole run of the release database, sign-off extraction at SS, worst
505.5 ps at ``wire26664/A``). We read those misses on the extraction, placed the ends of every crossing straight
across the row, and gave the crossings a rule on M7 from the first global route. Runs of 2026-12-26 UTC, four
threads, outside make, in a folder of their own.

Reading of the release
----------------------

``scripts/bus_segments.tcl`` (13:08, 37 s) read ``build/shama_rtu/6_final.odb`` with the sign-off run's SS
extraction and its slew report::

    ODB=build/shama_rtu/6_final.odb SLEW=<sign-off run>/timing/func/SS/max_slew.rpt \
        SPEF=<sign-off run>/parasitics/SS.spef OUT=<folder> openroad -exit -no_init scripts/bus_segments.tcl

It ran again at 14:33 from the script as it now stands and gave the same table, and it stops with an error on a slew
line that it cannot read, on a pin that the database does not hold and on a missing database (14:26 to 14:27).
It finds 959 signal nets with a pin below the south row (y = 36.72 um) and one above it (y = 248.40 um): 374 over
slice 0, 106 over slice 1, 377 over slice 2, 99 over slice 3 and 3 in the channels. Of the 72 pins, 40 lie on 40
of these nets. The other 32 are in the strip: 14 on ``net19044`` (``place19044``, a BUFx5 with 40 sinks), 11 on the
distributor's clock leaf ``clknet_1_1_0_u_distributor.next_clk``, 2 on ``dispatch_data[67]`` and one each on
``column_data[83]``, ``net15579``, ``net36721``, ``net15708`` and ``net15710``. This record is about the 40.

All but 4 of the crossings are two-pin nets (3 have two sinks, 1 has four), and none of them starts and ends on a
register as the plan intends. Placement repair split each bus at both edges of the row, so that the crossing runs
between its own buffers:

.. list-table::
   :header-rows: 1

   * - south end to north end
     - nets
   * - repair buffer to repair buffer
     - 655
   * - repair buffer to column register (``u_column3.dist_data`` and the like)
     - 296
   * - repair buffer or buffer to a north slice pin
     - 6
   * - repair buffer to a logic cell, buffer to buffer
     - 1, 1

The crossings are alike in length and resistance: 211.7 um of M7 over the row for nearly all of them, 216 to
257 um routed, 2.9 to 3.8 kohm extracted (about 13.9 ohm/um with the vias). Their slew follows their capacitance,
and most of that is coupling to the next bus wire on M7 at minimum spacing. Over the 958 crossings that the
extraction names, the correlation of slew with total capacitance is 0.97, with resistance 0.11:

.. list-table::
   :header-rows: 1

   * - slew at SS
     - nets
     - capacitance, median
     - of it coupling
     - resistance, median
   * - under 150 ps
     - 573
     - 21.3 fF
     - 6.5 fF
     - 3,023 ohm
   * - 150 to 250 ps
     - 198
     - 28.9 fF
     - 21.9 fF
     - 3,021 ohm
   * - 250 to 320 ps
     - 147
     - 41.2 fF
     - 33.2 fF
     - 3,090 ohm
   * - over 320 ps
     - 40
     - 59.1 fF
     - 53.8 fF
     - 3,100 ohm

Detour and x offset do not set the slew: crossings with under 2 um of detour have a median of 129 ps and 4 of their
160 miss, those with 20 um or more 165 ps and 11 of 86. The misses sit where the bus is dense, 23 over slice 0 and
14 over slice 2 against 2 over slice 1 and 1 over slice 3. Drive matters only for the worst pin, whose driver is a
BUFx3 from placement repair. The 20 worst, with the driver's location and the crossing's extracted capacitance
(coupling in parentheses):

.. list-table::
   :header-rows: 1

   * - pin
     - slew (ps)
     - driver (x, y in um)
     - over the row
     - routed, straight (um)
     - detour, x offset (um)
     - C (fF)
   * - ``wire26664/A``
     - 505.5
     - ``place17130`` BUFx3_L (106.50, 33.62)
     - M7 211.7
     - 218.2, 216.8
     - 1.4, 1.4
     - 57.5 (52.7)
   * - ``wire22301/A``
     - 477.7
     - ``wire26402`` BUFx16f_R (228.51, 252.85)
     - M7 211.4, M4 13.8
     - 247.3, 218.7
     - 28.6, 4.4
     - 64.7 (58.6)
   * - ``wire22191/A``
     - 455.9
     - ``wire26584`` BUFx16f_R (226.14, 249.07)
     - M7 211.7
     - 249.5, 214.1
     - 35.3, 6.3
     - 63.7 (57.0)
   * - ``wire21685/A``
     - 453.9
     - ``wire26333`` BUFx16f_R (227.76, 253.12)
     - M7 211.7
     - 251.4, 218.7
     - 32.7, 5.9
     - 64.8 (57.3)
   * - ``wire22322/A``
     - 449.7
     - ``wire26409`` BUFx16f_R (234.07, 250.97)
     - M7 211.7
     - 236.2, 217.9
     - 18.3, 3.5
     - 64.6 (59.0)
   * - ``wire21661/A``
     - 446.4
     - ``wire33464`` BUFx16f_R (244.17, 249.34)
     - M7 211.7
     - 233.6, 214.7
     - 18.9, 13.9
     - 64.9 (59.3)
   * - ``wire21642/A``
     - 442.2
     - ``wire26314`` BUFx16f_R (232.62, 252.04)
     - M7 211.4, M4 11.0
     - 234.4, 218.2
     - 16.3, 6.3
     - 61.5 (56.1)
   * - ``wire22202/A``
     - 439.2
     - ``wire33422`` BUFx16f_R (231.81, 253.12)
     - M7 211.7
     - 244.4, 220.3
     - 24.1, 4.5
     - 64.2 (56.4)
   * - ``wire21986/A``
     - 432.1
     - ``wire26507`` BUFx16f_R (638.53, 252.04)
     - M7 211.7
     - 238.7, 217.1
     - 21.7, 8.6
     - 63.0 (57.2)
   * - ``wire22307/A``
     - 432.1
     - ``wire33429`` BUFx16f_R (233.91, 252.04)
     - M7 211.7
     - 238.4, 219.2
     - 19.2, 3.9
     - 61.8 (55.5)
   * - ``wire22331/A``
     - 431.3
     - ``wire33433`` BUFx16f_R (232.40, 252.31)
     - M7 211.7
     - 239.7, 219.2
     - 20.4, 3.8
     - 61.8 (55.7)
   * - ``wire22313/A``
     - 422.1
     - ``wire33431`` BUFx16f_R (236.67, 251.24)
     - M7 211.7
     - 232.1, 218.2
     - 14.0, 3.9
     - 61.2 (55.6)
   * - ``wire22108/A``
     - 417.7
     - ``wire26370`` BUFx16f_R (616.50, 255.82)
     - M7 211.6, M6 2.4
     - 228.6, 224.6
     - 4.0, 0.6
     - 59.4 (53.5)
   * - ``wire21481/A``
     - 417.6
     - ``wire26191`` BUFx16f_R (120.94, 34.70)
     - M7 211.7
     - 228.6, 214.9
     - 13.7, 3.4
     - 58.8 (53.2)
   * - ``wire21155/A``
     - 408.1
     - ``wire26027`` BUFx16f_R (204.32, 33.62)
     - M7 211.7
     - 227.9, 216.8
     - 11.1, 10.0
     - 59.6 (54.1)
   * - ``wire21242/A``
     - 405.3
     - ``wire26150`` BUFx16f_R (194.33, 35.23)
     - M7 211.7
     - 224.3, 214.7
     - 9.7, 9.9
     - 59.8 (54.6)
   * - ``u_column3.dist_data[48]$_DFF_P_/D``
     - 403.4
     - ``wire25972`` BUFx16f_R (553.81, 35.23)
     - M7 211.7
     - 224.4, 222.5
     - 1.9, 2.2
     - 59.5 (54.2)
   * - ``wire21717/A``
     - 402.0
     - ``wire26260`` BUFx16f_R (735.36, 249.88)
     - M7 211.7
     - 227.0, 214.7
     - 12.3, 12.4
     - 59.3 (54.2)
   * - ``u_column3.dist_data[228]$_DFF_P_/D``
     - 400.2
     - ``wire25809`` BUFx16f_R (607.05, 35.23)
     - M7 211.7
     - 225.3, 222.5
     - 2.8, 2.7
     - 59.7 (54.7)
   * - ``u_column3.dist_data[196]$_DFF_P_/D``
     - 399.3
     - ``wire25841`` BUFx16f_R (597.76, 35.23)
     - M7 211.7
     - 226.0, 222.2
     - 3.8, 3.2
     - 59.5 (54.2)

Routed is the net's whole routed length, straight the vertical distance between its two pins, detour the
difference. Every sink is the other end of the crossing: a BUFx16f or BUFx12f from repair, or the column register.

Fix
---

The fix was written as two procedures for the stages and tried on the release tree outside them, in the trials
below. They are not in the flow: the last version did not finish its global route, and no placement stage has run
with them.

``place_bus_ends`` runs in the placement stage, before global placement. It makes every crossing a two-pin net
between two end cells: a net whose far side has several loads, a slice pin or a logic cell gets a buffer there,
and a near side that does not end in a buffer gets a BUFx16f. A buffer that already drives a crossing is sized to
BUFx16f. Each south slice gets slots on the M7 tracks that the straps leave, 0.32 um apart, and its crossings take
them in the order of the north row's pins. Both ends are placed with their pins
at their slot's x, in the top rows of the strip and the bottom rows of the middle channel, and made FIRM, so that
global placement pulls the strip's logic to them and no legalization moves them. Their nets are marked
do-not-touch, because repair can stand no buffer over the row. The scan stage replaces each DFFHQN by its SDFH
twin and leaves it PLACED, so a column register that ends a crossing loses its FIRM status and its pin moves by up
to 0.3 um there. Its slot keeps room for the SDFH.

``assign_bus_rule`` runs before the first global route, after the route stage has taken the builder's rules off the
clock nets. Every two-pin net across the row over 200 um long gets the rule. Every crossing is longer than the row
is tall (211.68 um), so every crossing gets it.

The rule keeps M7's minimum width and triples its spacing (0.032 um wide, 0.096 um apart), because the extraction
shows coupling, not resistance, behind the misses. The wide width of the plan was tried first and does not fit
the router. With ``set_debug_level GRT ndrInfo 1`` the router charges a 0.16 um rule with 0.072 um spacing
3 M7 tracks::

    Net: bus_driver_0_out NDR cost in M7 (float/int): 2.625/3  Edge cost: 3

and its congestion report gives a vertical edge over a slice 4 free tracks of M7's 9 in a 0.57 um gcell::

    violation type: Vertical congestion
        srcs: net:net26112 net:net26121
        comment: capacity:4 usage:303 overflow:299

So the wide rule holds one crossing a gcell, 370 over a slice at most before the straps, against 377 over slice 2.
The 0.032 um rule costs 2 tracks, two crossings a gcell, and the 0.32 um slot pitch puts at most two in any gcell.

The router has no layer range for a signal net of its own (``set_routing_layers`` takes ``-signal`` and
``-clock`` only). Over a slice only M7 has tracks, since the slices block M1 to M6 and M8 has no capacity, so a
crossing lands on M7 by itself, except that the abstract leaves M1 to M6 open for 2.16 um along the slice's west
and east edges, and the router does take crossings there (below).

Trial
-----

Each trial read the release tree (``build/top_backend/cts.odb``) with the route stage's libraries and SDC, then:
``place_bus_ends``, ``set_placement_padding -global -left 1 -right 1``, ``detailed_placement``,
``check_placement``, ``global_connect``, the route stage's layers (``flow/top_layers.tcl``), ``assign_bus_rule``,
``pin_access``, ``global_route -congestion_iterations N -allow_congestion -verbose``, the guide check
(``guides_in_obstructions``), and the slew of every crossing at SS on ``estimate_parasitics -global_routing``.
Placement and legalization took about 20 s, pin access 16 s.

.. list-table::
   :header-rows: 1

   * - start
     - rule on M7, slot pitch
     - rounds
     - outcome
   * - 13:15
     - 0.16 / 0.072 um, 0.256 um
     - 10
     - still in its rounds after 19 minutes, the rule taken off 111 crossings (``GRT-0273``); stopped at 13:42
   * - 13:35
     - the same, on the 13:15 placement
     - 1
     - overflow 72,722, of it M3 71,977: the crossings were put on M3 over the slices
   * - 13:42
     - 0.16 / 0.072 um, 0.32 um
     - 10
     - rule taken off 34 crossings after the ten rounds, which then began again; stopped. One round on its
       placement (13:50): overflow 90,308, M3 88,216
   * - 13:54
     - 0.032 / 0.096 um, 0.32 um
     - 10
     - rule taken off 18 crossings after the ten rounds, which then began again; stopped. One round on its
       placement (14:01): overflow 503 (M2 209, M6 181, M4 88, M3 11, M5 8, M7 6)
   * - 14:03
     - the same, on the 13:54 placement
     - 4
     - no overflow on any layer in 2 min 44 s, rule taken off 2 crossings, 0 of 574,500 guides in a slice's
       obstruction
   * - 14:08
     - the same, drivers sized
     - 4
     - no overflow on any layer, rule taken off 2 crossings (``net26024``, ``net26011``), 0 of 568,933 guides in a
       slice's obstruction; across the middle of the row 960 crossings have their guide on M7 and 13 on M3
   * - 14:13
     - the same, north side by location, no slot within 4 um of a slice's edge
     - 4
     - rule taken off 29 crossings by 14:22, still in its rounds; stopped
   * - 14:22
     - none, the release tree as it is (959 crossings, no procedure)
     - 4
     - no overflow on any layer, 0 of 541,028 guides in a slice's obstruction; across the middle of the row 935
       crossings on M7, 17 on M3, 7 on M5
   * - 14:25
     - 0.032 / 0.096 um, 0.32 um, the procedures as they now stand
     - 4
     - rule taken off 29 crossings by 14:32, still in its rounds; stopped

So the procedures as they now stand have not been shown to route. Of the four-round routes with the 0.032 um rule,
the two on the placements of 13:54 and 14:08 ended with no overflow (2 min 44 s and 3 min 5 s of global route), and
the two on the later placements did not clear in 8 and 7 minutes. What the two that stuck hold in common is not
known, beyond the router taking the rule off crossings at slice 0's east end (``net26333``, ``net33434``,
``net26313``, where the strip's known hot spot lies) before each new set of rounds.

The 13:54 to 14:13 placements held 965 crossings, the 14:25 one 959, once a repair buffer that placement had put
inside ``u_column2.u_credit`` but in the strip was counted by where it stands. In every trial the ends were placed
with their pins within 0.027 um of their slots, and legalization then moved other cells by 7.9 um at most. Slice 0
and slice 2 carry 377 crossings each on 607 slots, 156 to 160 um from the first to the last.

Slew of the crossings at SS on global-route estimates, with M7 at the platform's figures (12.5 ohm/um,
0.147 fF/um), at the extraction's figures for a crossing between neighbours (18.9 ohm/um, 0.33 fF/um, as
``set_layer_rc -layer M7 -resistance 1.89E-02 -capacitance 3.3E-01`` in the platform's kohm and fF), and at what
the release extraction reads for a crossing without near neighbours (13.6 ohm/um and 0.10 fF/um from the nets
under 150 ps above):

.. list-table::
   :header-rows: 1

   * - M7 figures
     - release tree, 14:22
     - procedures of 14:08
   * - platform
     - median 143.0 ps, 17 over 320 ps, worst 503.9 ps
     - median 134.7 ps, 13 over, worst 968.4 ps
   * - 18.9 ohm/um, 0.33 fF/um
     - median 402.4 ps, 847 over
     - median 384.0 ps, 868 over
   * - 13.6 ohm/um, 0.10 fF/um
     - median 111.8 ps, 17 over
     - median 104.5 ps, 13 over

The estimate charges the rule's narrow wire the same capacitance as any M7 wire, so the middle row is what the
crossings would extract to if every one still had neighbours at minimum spacing, and the last what they extract to
with none. The rule is there to give the last. Of the 13 misses at 14:08 on any figures, one is
``u_column2.u_credit/place18888/A`` (968 ps), the repair buffer counted on the wrong side, which the 14:25 placement
turns into a crossing of its own. The other 12 do not depend on M7's figures (348 to 374 ps): their guides leave
M7 and run the whole row on M3 in the 2.16 um that the slice's abstract leaves free along its east edge, for
example ``net26389`` from a slot 5.9 um west of slice 0's edge. The route of the release tree (14:22) does the same
with 24 crossings (17 on M3, 7 on M5), at and beside the east edges of slices 0, 1 and 2, and its 17 worst
(353.6 to 503.9 ps) are exactly its 17 on M3. A trial that kept every slot 4 um from the edges (14:13) did not
converge, and that limit is not in the procedures.

What was not run
----------------

The trial of the procedures as they now stand (14:25) did not finish its global route, so no slew figure above is
theirs. No stage of the flow was run with the procedures in it: the trials apply them to the release tree, where the
crossings already end on repair buffers and the column registers stand where the macro stage put them. No detailed
route, extraction or sign-off was run on the trial, so whether the detailed router keeps the rule's spacing, and
what the crossings extract to, is not known. The global-route estimate cannot show the spacing at all: it charges M7
one capacitance per micron whatever the neighbours, so the three estimates above bound the result rather than
predict it. Setup and hold were not repaired or judged. The 32 misses in the strip are not addressed.
