# LAYERS
# The global router blocks the top routing layer over any macro that blocks the layer below it, so with M7 on top
# the slices left M7 no tracks at all, and the north row's buses overflowed M3 over the south row (200,500 of the
# 273,289 overflow of the first route on the revised floorplan, with M7 2% used). The router is therefore given M8
# as its top layer with all of its capacity taken away: M7 keeps its tracks over the slices, nothing is routed on
# M8, the stage stops on any guide there, and detailed routing ends at M7.
# The router takes the clock's layers only for clock nets that drive no register (the trunk, taps, risers, delay
# chains and the builder's upper levels); the leaf nets take the signal layers. On the 22:09 route, with the clock on
# M2 to M7, the trunk's first net ran 263 um on M2 and the trunk's centre buffer saw a slew of 862 ps (limit 320).
# With M4 to M7 the route of that tree (00:24 trial) still had no overflow, the trunk ran on M6, and before repair
# setup at SS went from -134.5 to -102.8 ps and hold from -86.2 / -84.4 to -51.0 / -51.3 ps (SS / FF).
# The trunk, taps and risers carry the wide rule on M6 and M7 only, so the clock's layers are those two: on M4 and M5
# the router would take the rule's wires at a track's cost and lay the trunk there.
set_routing_layers -signal M2-M8 -clock M6-M7
set_global_routing_layer_adjustment M8 1.0

# The reserve follows the congestion map. On the seeded placement's tree (19:58) two-round routes left 1,049
# overflow with the clock on M6 and M7 alone and the earlier reserve (M2 0.40, M4 0.25, M6 and M7 0.10), and ten
# rounds 2,632: the clock's horizontal wires had only M6 in the strip, and the north row's buses only M7 over the
# south row. With the clock on M2 to M7, less reserve on the horizontal layers and none on M6 and M7, two rounds
# left 11. M3 and M5 keep the slice's reserve for pin access.
# On the placement with the rows below the slices cut (flow/shama_rtu/macros.tcl), M2 at 0.30 and M4 at 0.15 left
# an overflow of 46 after five rounds, all in the strip under slice 0's east end (x 209 to 244 um) on M2, M4 and
# M6, and twenty-two rounds did not clear it. With 0.20 and 0.10 four rounds left none (trials of 08:56 and 09:07 on
# 2026-12-25).
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
