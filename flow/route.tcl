# =============================================================================
# route.tcl: global routing capacity by layer
# =============================================================================

# Metal2 crowds with pin access and slows detailed routing most, so it keeps
# the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
