# =============================================================================
# layers.tcl: signal layers and placement-time routing capacity
# =============================================================================

# Signals route on Metal2 to Metal5; Metal1 carries cell pins and rails only.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# A flat reduction for the placer's congestion estimate. Global routing sets
# its own per layer.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
