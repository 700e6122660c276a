set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The strip's horizontal layers carry the gather buses past the partitions' pin registers. At 0.25 the
# kept routes left 81 gcell edges one or two tracks over on M2, M4 and M6, each with free tracks, and at
# 0.2 and 0.15 still 11, all beside the stage 2 registers of u_part_4 (x = 756 um). At 0.1 one M2 edge
# there stayed one track over, and at 0.05 one M2 edge beside the update unit (x = 456 or 608 um) still
# came a track over the adjusted capacity with free tracks on it. M2 is 10% used, so it keeps its full
# capacity.
# With the clock trunk up the strip, M4 and M6 edges beside the middle channel at x = 605 um came a track
# over at 0.1 and again at 0.05, where the router then had room. M4 and M6 keep their full capacity too.
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

# With the clock gates of release 1.2, the strip's middle above the channel at x = 605 um holds the APB,
# TAP, BIST and sweep logic beside the gated update and crossbar stages, about 70% of its area in cells
# after the tree and its hold repair against 38% in 1.1. At 0.25, 107 vertical gcell edges there on M3,
# M5 and M7 came one or two tracks over, each with free tracks beside it. The vertical layers keep 0.15.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M7 0.15

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
