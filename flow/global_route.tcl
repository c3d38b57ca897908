# =============================================================================
# global_route.tcl  -  layers and capacity for global routing
# =============================================================================

# Metal2 carries most pin access and Metal5 the supply straps, so the lower
# layers give up the most capacity. The settings are made here, not in the
# floorplan, so that the placer does not read them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The clock trunk and the upper levels of every tree keep to Metal4 and
# Metal5, which have a quarter of the resistance of Metal2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
