# ==========================================================================
# pre_cts.tcl
# Macro clocks and clock wire model before the tree
# ==========================================================================

source [file join $::env(COMMON_FLOW_DIR) padding.tcl]
source [file join $::env(COMMON_FLOW_DIR) macro_clock_detach.tcl]

if {[info exists ::env(LEVEL_PRE_CTS_TCL)]} {
    source $::env(LEVEL_PRE_CTS_TCL)
}

# The platform's clock wire model (51 ohm/um) is far above the upper layers
# that the trunk runs on.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
