# ==========================================================================
# pre_drt.tcl
# Signal layers of the detailed route
# ==========================================================================

# The global route holds signal nets to MAX_SIGNAL_ROUTING_LAYER, which the
# block then keeps as its top layer, yet it leaves some signal guides on the
# layer above (196 nets of the partition), and the detailed router stops on
# any guide above the block's range (DRT-0155). The range is set back to
# MAX_ROUTING_LAYER here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
