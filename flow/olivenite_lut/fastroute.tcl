# The top's cells are sparse, and the router closed with no violation at every
# reserve tried, so little is held back. Metal2 and Metal3 carry the pin access
# and keep 20 %. The rb_ bus runs down the west edges of the slices on Metal4,
# beside the lkp_ pins, and Metal4 and Metal5 keep 5 %. A gcell holds only three
# TopMetal1 tracks, so any reserve there takes a whole track, and the top two
# layers keep none.
set_global_routing_layer_adjustment Metal2-Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1-$::env(MAX_ROUTING_LAYER) 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
