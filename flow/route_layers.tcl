# ---------------------------------------------------------------
# route_layers.tcl  Signal layers and global route capacity
# ---------------------------------------------------------------
# Crowded Metal2 slows detailed routing most on this kit, so global
# routing leaves most of Metal2 and half of Metal3 free for pin access.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
