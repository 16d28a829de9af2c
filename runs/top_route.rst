Top global route
================

Runs of ``flow/top_route.tcl`` on the top's tree of 14:46 and, after the slot table was seeded, of 19:58 (``make
top-cts`` on the signed-off slice's views, record *Top clock tree: a trunk of its own*), 2026-12-24 UTC. The global route now ends with
no overflow on any layer, and the run of 01:08 on 2026-12-25 wrote the first routed database.

Stage run
---------

The 15:05 ``make top-route`` (eight threads, scripts of 691e649) took the 1,799 hold buffers off the input ports
and started the global route with 50 overflow rounds allowed. After 48 minutes it was still in its rounds, each
taking over a minute, and was stopped at 15:55. The router prints no overflow between rounds, so the cause was
read from short routes of the same database instead.

Short routes
------------

Each short route is the stage's own script up to the overflow table, with two overflow rounds
(``-congestion_iterations 2``, four threads). The first also took the double-spacing rule off every clock net
except the trunk's, taps' and risers' (638 of 656 nets):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2352982        350428           14.89%             7 /  0 / 7699
    M3             2386794        248153           10.40%             2 /  3 / 148
    M4             2661517        542636           20.39%             8 /  0 / 10218
    M5             2261384        172261            7.62%             2 /  3 / 311
    M6             2129963        441213           20.71%            12 /  1 / 18179
    M7             5149716        400504            7.78%             2 /  3 / 1016
    Total         16942356       2155195           12.72%            33 / 10 / 37571

The layers are lightly used as a whole, and the overflow lies in two spots of the strip, 50 um wide each, and in
the gcells over the edge of the south slices above them, where the router spilled horizontal wires onto layers
with no capacity (10,089 of the overflow). ``runs/top_route_overflow_1446.png`` shows them (gcells at or over
capacity in red).

.. list-table::
   :header-rows: 1

   * - zone (x in um)
     - overflow, strip
     - overflow, over the south row
     - cells there (25 um bins)
   * - 200 to 250, above the ``ing_*`` pins
     - 7,133
     - 3,859
     - ``u_ingress`` 1,042, ``u_distributor`` 369, hold buffers 2,018, clock 203
   * - 375 to 425, the distributor's slot table
     - 11,634
     - 6,050
     - ``u_distributor`` 1,379, clock 553, hold buffers 112

Routing the clock on M4 to M7 instead of M6 and M7 alone left the total at 36,959 (M6 15,463, M4 10,853,
M2 9,962), so the clock's layers are not the cause. The placement packs these units to the global placer's
density of 0.60, which the slice uses too, and legalization and the tree's buffers bring the two spots to 55 to
75% of their area (25 um bins), while the strip as a whole holds 24.7% (8,035 um2 of cells in 941.8 x 34.56 um).

Lower placement density
-----------------------

A second placement of the same top with a global placement density of 0.35 (16:12, own folder, four threads)
met setup after its repair (+0.4 ps). Its tree (16:43, six threads) spread the flops over 405.0 ps at SS and
268.4 ps at FF and took 14,169 hold buffers (setup -195.1 ps, TNS -7,897.6 ps at SS). The short route with the
same settings cleared most of the ingress spot, but not the slot table (``runs/top_route_overflow_density035.png``):

::

    M2             2353891        400690           17.02%             5 /  0 / 5236
    M4             2661517        592762           22.27%             6 /  1 / 5932
    M6             2129963        501124           23.53%            23 /  1 / 24254
    Total         16943265       2361942           13.94%            39 / 11 / 38183

Cause
-----

The overflow is a cut through the strip, not a crowd of cells. Counted on the first short route's database, the
nets with a pin in the strip whose pins lie on both sides of a vertical line at x are:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 200
     - 250
     - 300
     - 375
     - 400
     - 450
     - 550
     - 700
   * - nets across (clock nets)
     - 800 (11)
     - 1,361 (68)
     - 927 (37)
     - 1,003 (44)
     - 1,835 (212)
     - 896 (40)
     - 975 (31)
     - 568 (11)

At x = 400 every one of the strip's 60 gcell rows overflowed, with 21.5 horizontal tracks a gcell on average
after the reserve (9 to 26), so about 1,290 tracks cross the strip there for 1,835 nets. The slices block M2 to
M6 and M8 carries nothing, so no horizontal wire can leave the strip. The fix must cut the nets across that line
or give the strip more horizontal tracks there: the slot table's 212 clock nets (one small tree for each slot's
clock gate), where the slot table sits against the columns it feeds, a lower reserve on M4 and M6 in the strip
alone, or a taller strip, which moves the frozen top outline. Only the reserve has been tried: a short route
(17:00) with ``set_global_routing_region_adjustment`` over the strip (M2 0.20, M4 0.05, M6 0) reported 97.6
million M4 and 97.1 million M6 resources, against 2.7 and 2.1 million for the whole die before, and 81,296 of
overflow, so the command did not do what was meant and the result was not read further.

The same short route of the database before the tree (the 14:34 scan stage, no tree and no hold buffers; 17:10)
gave 14,998 of overflow (M2 4,843, M4 5,024, M6 4,315), against 37,571 with the tree. The 05:04 placement of the
earlier slice, routed with 20 rounds, had reached zero (record *Top congestion: north row buses, channels and the router's top layer*, section After). So the tree and its 12,445 hold
buffers bring about 60% of the overflow, and a tree with less skew, which needs fewer hold buffers, is the other
lever.

Slot table in slot order
------------------------

The nets across x = 400 um were read by kind on the 14:46 tree's database (17:50, a one-off script). Of 1,896, the
slot table's own flops drove 586 and their 128 clock gates' trees 183, and most of the 543 placement buffers there
served the table's broadcast and lookup nets. The lookup is an AND-OR of 128 selected entries, and synthesis pairs
entries from anywhere in the table (one OA22 joins slots 22 and 69, another 22 and 36), so its tree crosses the table
wherever the table sits.

The top's placement (``flow/top_place.tcl``, commit e552bfc) therefore fixes the table's 1,664 cells in slot order
at the west end of the strip (x = 40 to 200 um, which held few cells) during global placement and releases them for
legalization. Nets across a vertical line in the strip, on the placed top:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 100
     - 150
     - 200
     - 250
     - 400
     - 500
     - 550
   * - 14:15 placement
     - 395
     - 524
     - 690
     - 932
     - 1,339
     - 1,246
     - 1,199
   * - seeded (18:38, four threads)
     - 1,169
     - 1,184
     - 748
     - 930
     - 627
     - 1,101
     - 1,144

The table still cuts about 800 nets inside itself, but there it meets only about 400 others. The same two-round short
route as above gave, with no tree (place database) and on the 19:17 tree (``make top-cts`` of e552bfc):

.. list-table::
   :header-rows: 1

   * - database
     - M2
     - M3
     - M4
     - M6
     - M7
     - total
   * - 14:34 scan, no tree
     - 4,843
     - –
     - 5,024
     - 4,315
     - –
     - 14,998
   * - 14:46 tree
     - 7,699
     - 148
     - 10,218
     - 18,179
     - 1,016
     - 37,571
   * - seeded placement, no tree (18:46)
     - 3
     - 1,476
     - 31
     - 364
     - 1
     - 1,875
   * - 19:17 tree on the seeded placement (19:38)
     - 61
     - 1,478
     - 135
     - 456
     - 93
     - 2,224

What is left is mostly vertical: the north row's buses over slices 0 and 2 (x = 150 to 200 and 550 to 600 um),
which the router put on M3 over the slice after two rounds while M7 there is 7% used.

An RTL form of the lookup and of the close order's tag read, reduced in slot order with kept partial results, was
tried in a folder of its own (placed 19:21, routed 19:29, four threads; proven equal to the distributor of 33869ac
by Yosys equivalence induction, with a broken copy seen to fail on 11 cells). On the seeded placement it cut the
nets at x = 100 um from 1,169 to 754 and the short route's overflow from 1,875 to 881. It is not in the design: the
seeded placement alone brings the route within reach of the stage's overflow rounds, and the RTL stays as frozen.

Layers and reserve
------------------

On the 19:58 tree (``make top-cts`` of 3988338, 5,809 hold cells) the stage's own settings still did not converge:
the 21:19 route with ten rounds ended higher than two. The overflow by layer after the short routes (21:05 to 21:19,
three threads each, the same database):

.. list-table::
   :header-rows: 1

   * - clock layers, reserve
     - rounds
     - M2
     - M3
     - M4
     - M6
     - M7
     - total
   * - M6-M7; M2 0.40, M4 0.25, M6 0.10, M7 0.10 (the stage before)
     - 2
     - 51
     - 373
     - 167
     - 382
     - 74
     - 1,049
   * - the same
     - 10
     - 115
     - 1,113
     - 216
     - 1,067
     - 117
     - 2,632
   * - M6-M7; M7 0
     - 2
     - 56
     - 2
     - 139
     - 422
     - 85
     - 704
   * - M6-M7; M2 0.30, M4 0.15, M7 0
     - 2
     - 1
     - 0
     - 3
     - 447
     - 56
     - 507
   * - M4-M7; M2 0.30, M4 0.15, M7 0
     - 2
     - 5
     - 0
     - 23
     - 20
     - 0
     - 48
   * - M2-M7; M2 0.30, M4 0.15, M6 0, M7 0
     - 2
     - 1
     - 0
     - 3
     - 7
     - 0
     - 11

The M3 overflow was a few long two-pin wires between repair buffers in the strip and the middle channel, which
found M7 over slice 0 full in their column and fell to M3, where the slice leaves nothing. The M6 overflow that
stayed with the clock on M6 and M7 was not in the two-dimensional map at all: the clock's horizontal wires had only
M6 in the strip. The stage now routes the clock on M2 to M7 with the last row's reserve.

Stage runs on the seeded placement
----------------------------------

``make top-route`` of 702c3b0 (21:22, eight threads, the 19:58 tree) ended its global route after four overflow
rounds, about a minute, with no overflow on any layer (usage M2 13.8%, M4 18.5%, M6 18.3%, M7 5.6%;
``top_route_overflow_2122.png`` shows the gcells at capacity, none over). It had taken the tree stage's 837 hold
buffers off the input ports, and on global-route parasitics read setup -120.4 ps at SS and hold -243.0 ps at SS and
-161.9 ps at FF (2,362 endpoints, the worst on ``u_ingress.input_packet``): the input registers' leaf comes late at
SS, so those buffers were needed. Hold repair on global-route parasitics had not ended 50 minutes later, and the run
was stopped.

``make top-route`` of 8a5e12f (22:09) keeps those buffers. Its global route again ended with no overflow after
four rounds. Before repair it read:

::

    slow: setup WNS -134.5 TNS -14225.1, hold WNS -86.2 TNS -6632.6 ps
    fast: setup WNS 15.0 TNS 0.0, hold WNS -84.4 TNS -9723.5 ps

against +9.7 ps (SS) and +10.9 ps (FF) of hold on placement estimates after the tree. The tree stage estimates the
clock's wires on M7 (12.5 ohm/um), while the route now puts the leaves on M2 to M7, so the leaves' delays and their
skew change between the stages. Setup repair left 563 endpoints failing, and hold repair ran until about 22:50. After two repair rounds, each
followed by an incremental route with no overflow:

::

    slow: setup WNS -82.7 TNS -1331.1, hold WNS -63.5 TNS -3992.1 ps
    fast: setup WNS 79.7 TNS 0.0, hold WNS -40.3 TNS -5197.8 ps

Hold repair stopped short of its margin (RSZ-0064) where setup would suffer, the worst on the reducer's result
register (-63.5 ps at SS). The stage then stopped before writing its database (22:54, ``route_failed.odb`` kept):

::

    guides over rtu_slice on M1, M2, M3, M4, M5, M6: 1957 of 557969
    global route not ready for detailed routing: overflow 0, guides over slices 1957, guides above M7 0

All 1,957 guides (453 nets, M5 758, M6 713, M3 190, M2 161, M4 135) lie in gcells that straddle a slice's edge and
reach at most one gcell (0.57 um) into the slice, mostly along the south row's north edge at the middle channel.
None crosses a slice. Whether the detailed router keeps such wires off the slice's obstructions was not tried.

Route stage of 01:08 on 2026-12-25
----------------------------------

``make top-route`` of 91ed354 (started 01:08 on 2026-12-25 after the tree stage reran unchanged: spread 192.3 ps at
SS and 133.5 ps at FF, setup -78.9 ps and hold +9.7 / +10.9 ps on placement estimates, eight threads; ended 01:50)
wrote the top's first routed database. What changed, and why:

- Clock layers. The router takes the clock's layer range only for clock nets that drive no register; leaf nets take
  the signal layers. On the 22:09 route the trunk's first net (``clock_root`` to ``clock_trunk_centre``, 293 um) ran
  263 um on M2 and its end saw 862 ps of slew (limit 320 ps), which made the trunk 437 ps slow at SS. With the clock
  on M4 to M7 (00:24 trial on the 19:58 tree, four threads) the trunk ran on M6, the route still had no overflow, and
  before repair setup at SS went from -134.5 to -102.8 ps and hold from -86.2 / -84.4 to -51.0 / -51.3 ps (SS / FF).
  M6 and M7 alone for the clock (the same trial) had no overflow either, but before repair setup read -144.4 ps and
  hold -68.2 ps at FF.
- Slew repair margin. On the trial's route a ``repair_design`` without margin left 284 slew misses, with 20% 41 and
  with 35% 44 (00:31 trials on the same database). The rest are long vertical nets in the channels between
  slices, which hold no rows. Raising the M3 and M5 reserve in those channels to 0.85 (00:33 trial) left 935 misses
  before repair and read setup -126.7 ps; it is not in the flow.
- Far sinks of the delay chains. The tree builder had split column 2's gate leaf and put the copy 318 um from its
  chain stage, where its input slew was 473 ps on the trial's route. The stage moves such a sink (over 150 um from
  its stage) to the nearest chain of its area, on the stage whose clock arrival at SS is closest to the sink's own:
  here from ``clock_delay_2_strip_4`` to ``clock_delay_1_strip_8`` (104.8 um, 842.4 ps against 865.6 ps). A first
  version that kept the stage number (00:41) put those registers 115 ps early, and hold before repair fell to
  -163.3 ps at SS; that run was stopped.
- Guide check. The check now judges guides against the slices' obstructions on each layer (``flow/top_guides.tcl``):
  a guide fails when one of its gcells lies wholly inside a slice's obstruction. The slice's abstract leaves 2.16 um
  free along its west and east edges and 1.26 um along its north edge, and the 22:09 route's 1,957 guides lay in
  those margins or in gcells across an obstruction's edge (0.57 um gcells), so none held a gcell without tracks.
  ``make check-guides-broken`` adds one guide over the middle of slice 0 on M4 to the routed database and requires
  the check to count it: 0 before, 1 after (01:55).

Figures of the stage (``reports/route_timing.rpt``):

::

    before repair
    slow: setup WNS -148.1 TNS -16511.4, hold WNS -71.8 TNS -2860.0 ps
    fast: setup WNS 60.7 TNS 0.0, hold WNS -66.7 TNS -4493.7 ps
    after repair round 1 (1,997 cells, 47 of them hold buffers)
    slow: setup WNS -109.9 TNS -1346.0, hold WNS -1.3 TNS -4.5 ps
    fast: setup WNS 66.4 TNS 0.0, hold WNS -14.6 TNS -528.0 ps
    after repair round 2 (69 cells, 64 hold buffers)
    slow: setup WNS -93.4 TNS -833.5, hold WNS -7.8 TNS -15.0 ps
    fast: setup WNS 83.8 TNS 0.0, hold WNS -14.6 TNS -534.5 ps
    overflow total 0 (first route and both incremental routes)
    guides above M7: 0
    guides with a gcell inside a rtu_slice obstruction: 0 of 564873
    antenna: 0 net and 0 pin violations

The worst setup path is the output ``res_dest[4]`` (-93.4 ps): its register is on the moved leaf and is clocked
37 ps after the reference register, with 221 ps of clock slew at its pin. The next are column 2's ``beat_data``
into the reducer's join for slice 4 (about -50 ps). The worst slew left is 370 ps on a channel net. The worst hold
paths at FF are input ports into ``u_ingress.input_packet`` (about -15 ps).

For comparison the same stage without the far-sink move (own folder, four threads, 01:07 to 01:50) ended at setup
-54.0 ps at SS and hold -20.5 / -19.5 ps, with the 473 ps clock slew left on the copied leaf.

Detailed route and ECO
----------------------

The detailed route of that database and the ECO stage after it are in *Top detailed route, ECO and final database*.
