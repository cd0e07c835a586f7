set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry most pin access, so they are derated hardest
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# TopMetal1 is the only upright layer over the macros, and a 7.2 um gcell holds
# two of its wires at minimum width and spacing. The 15% derate of the layers
# below rounded that down to one, fewer tracks than macro 2's crossing nets,
# and the router sent the rest around the column.
set_global_routing_layer_adjustment TopMetal1 0.0
