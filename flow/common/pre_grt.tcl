# ==========================================================================
# pre_grt.tcl
# Padding and routing layers before the global route
# ==========================================================================

source [file join $::env(COMMON_FLOW_DIR) padding.tcl]

# The stock flow sources FASTROUTE_TCL only at the floorplan, where the
# platform's file still holds clock nets to M4 and up. The layers are set
# again here, so that the global route and its incremental routes hold the
# clock nets above the leaf drivers to MIN_CLK_ROUTING_LAYER and
# MAX_CLK_ROUTING_LAYER, and the detailed router follows their guides.
source $::env(FASTROUTE_TCL)
