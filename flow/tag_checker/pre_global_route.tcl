# ==========================================================================
# pre_global_route.tcl
# Padding and routing capacity ahead of the top's global routing
# ==========================================================================

# The stock global route stage reads no FASTROUTE_TCL (only the floorplan
# does), so the top's capacity and clock layers are set again here.
source [file join $::env(COMMON_FLOW_DIR) padding.tcl]
source $::env(FASTROUTE_TCL)
