# ==========================================================================
# fastroute.tcl
# Global routing layers and capacity
# ==========================================================================

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The router holds only the clock nets above the leaf drivers to this range.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
