# ==========================================================================
# fastroute.tcl
# Global routing layers and capacity
# ==========================================================================

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The clock layers keep their whole capacity. With 10 to 25% held back on
# M5 or M6 of the partition, the edges on the slot clock roots read a usage
# near 200 against capacities near 20, the overflow did not clear in 30
# iterations and the router dropped their double spacing (GRT-0273). With
# none held back the route ended without overflow.
set_global_routing_layer_adjustment $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) 0

# The router holds only the clock nets above the leaf drivers to this range.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_SIGNAL_ROUTING_LAYER)
