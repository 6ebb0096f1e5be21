# ----------------------------------------------------------------------------
# route_layers.tcl
# Signal layers and global routing capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5

# Layer adjustments
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.30
set_global_routing_layer_adjustment Metal5 0.30
