Top congestion: north row buses, channels and the router's top layer
=====================================================================

All runs are global routes of a placed top (no scan, no tree) in a scratch session with
``openroad -threads 6``, M2 to M7 for signals, on the slice views of 00:30. They judge the floorplan only. The
router's congestion report and its heat map (``gui::dump_heatmap``) were read by zone: the strip, the middle
channel, the channels between slices and the area over the slices. Times are UTC on 2026-12-24.

Before
------

The placed top of 01:39 (``make top``, second checkout) with the slice's layer reserve (M2 0.45, M3 0.45, M4 0.35,
M5 0.30, M6 0.25, M7 0.20) and three overflow rounds (03:13, 2 min)::

    M2             1988491        370962           18.66%             6 /  1 / 16325
    M3             2310415        375355           16.25%             2 /  6 / 35633
    M7             1925604        108402            5.63%             2 /  4 / 1151
    Total         12154726       1894588           15.59%            23 / 17 / 71090

Most of the overflow was in gcells of zero capacity over slices 1 and 2, where the router had pushed horizontal and
vertical segments that the middle channel, the strip and the centre channel could not hold. The placement explains
it: the centre channel between slices 1 and 2 held 590 reducer cells and 203 repair buffers, and the middle channel
held 1,094 reducer cells (the join buffers of the north row) and 799 buffers beside the 933 column registers. M7,
the only layer over the slices, carried 5.6% of its tracks. ``runs/top_congestion_before.png`` shows the gcells at or
over capacity: the detours over slices 1, 2 and 5 and the blocked middle of the middle channel.

Floorplan changes
-----------------

We changed flow/shama_rtu/macros.tcl in three steps, each judged by a global route.

* Fences (dbRegion) for the north column groups in the middle channel and for every unit's registers in the
  strip. The placer keeps all other cells out of a fence, so the strip fence left the unnamed logic 16,000 cells
  with no room (top-level overflow stuck at 0.79), and with the column fences alone the legalizer could not place
  1,566 repair buffers (DPL-0036). A blockage over the channels together with the fences made global placement
  diverge (GPL-0305). Fences were dropped.
* The rows in the channels between slices are cut, so no cell can land there, and the registers of column groups
  2 and 3 are placed by script under the slice pins that they drive or sample, FIRM, with a blockage over the rest
  of the middle channel during global placement. The placement of 04:41 had no cell in those channels and only
  the column registers and repair buffers in the middle channel, but routed worse (273,289, of which M3 200,500,
  with M7 2.3% used): see the router's top layer below.
* The rows in the margins beside the slice rows are cut too. Legalization had moved the repair buffers of the
  payload nets, placed on the slices, into the west margin, up to 120 um from their nets (``place16227`` at
  (10.7, 374.2) um, driving ``u_slice4/dist_data[73]`` and ``u_slice5/dist_data[73]`` from the column register at
  (129.7, 256.0)). The placement of 05:04 has cells only in the strip and the middle channel: 5,463 um2 and
  665 um2 of cells.

The router's top layer
----------------------

The vertical overflow over the south row had zero capacity in every gcell (``capacity:0 usage:1``), although the
slice's abstract blocks only M1 to M6. The heat map gave M7 over slice 7, where nothing is routed, 68% use, and the
same with every M7 strap removed from the database. The router's ``extendObstructions`` blocks the top routing
layer over a macro whenever the macro blocks the layer just below it, so with M7 on top the slices left M7 no
tracks. The route stage therefore gives the router M8 as its top layer with an adjustment of 1.0 (no capacity),
stops on any guide above M7, and resets the layers to M2 to M7 before detailed routing. On the 04:41 placement the
vertical overflow went away (M3 47, M5 23) and M7 carried 5.1%, and what was left was horizontal, in the middle
channel at the western ends of the north columns (the margin buffers above) and in the strip at the slot table::

    M2             2053593        548725           26.72%             4 /  0 / 4416
    M6             1638447        355322           21.69%             6 /  1 / 18205
    M7             4785471        242245            5.06%             1 /  4 / 630
    Total         15105795       2336414           15.47%            16 / 10 / 25979

After
-----

The reserve now follows that map. Only the horizontal layers overflowed, and the cell density in the strip is low
(17%), so M4 and M6 keep less, M2 keeps most of it for pin access, and the vertical layers keep the slice's values:
M2 0.40, M3 0.45, M4 0.25, M5 0.30, M6 0.10, M7 0.10, M8 1.0. On the 05:04 placement, 20 rounds allowed, 125 s::

    M2             2345006        333508           14.22%             0 /  0 /  0
    M3             2344371        198861            8.48%             0 /  0 /  0
    M4             2615117        440422           16.84%             0 /  0 /  0
    M5             2233901        104056            4.66%             0 /  0 /  0
    M6             2120777        326351           15.39%             0 /  0 /  0
    M7             5063364        341045            6.74%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0
    Total         16722536       1744243           10.43%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1075850 um

Use of the gcells by zone, from the heat map (mean and highest %, and the number of gcells at or over 100%). Over
the slices M2 to M6 read full because they have no capacity there.

.. list-table::
   :header-rows: 1

   * - layer and zone
     - 01:39 placement, slice reserve
     - 05:04 placement, M8 cap, new reserve
   * - M2 middle channel
     - 81 / 140 / 9,089
     - 66 / 100 / 1,150
   * - M4 middle channel
     - 80 / 133 / 10,475
     - 55 / 100 / 1,303
   * - M6 middle channel
     - 76 / 144 / 11,776
     - 42 / 100 / 2,741
   * - M6 strip
     - 61 / 167 / 9,620
     - 50 / 100 / 6,889
   * - M3 channels between slices
     - 65 / 127 / 6,061
     - 49 / 88 / 0
   * - M7 over the south row
     - 98 / 133 (blocked)
     - 75 / 100

``runs/top_congestion_after.png`` shows the same view as the first picture for the 05:04 placement: no gcell over
capacity, and no detour over a slice.

Not checked here
----------------

These routes ran without pin access, timing or a guide check, on placements without scan or a tree. The route
stage (flow/top_route.tcl) repeats them on the database with the tree and checks the guides over the slices.
