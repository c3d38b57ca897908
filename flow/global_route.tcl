# =============================================================================
# global_route.tcl  -  layers and capacity for global routing
# =============================================================================

# Metal2 carries most pin access, so the lower layers give up the most
# capacity. Adjustments of 0.65 and 0.5 on Metal2 and Metal3 left 91 gcell edges
# one track over in the slot table south of the centre, where its pair-number
# buses cross the supply via stacks. At 0.45 and 0.3 five remain, none beyond
# the real tracks, and detailed routing ends clean with either. The settings
# are made here, not in the floorplan, so that the placer does not read them.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The clock trunk and the upper levels of every tree keep to Metal4 and
# Metal5, which have a quarter of the resistance of Metal2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
