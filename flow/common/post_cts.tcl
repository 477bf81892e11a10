# ==========================================================================
# post_cts.tcl
# Constraints, scan chains and macro clocks on the tree, and repair
# ==========================================================================

# The port budgets count from the mean clock arrival, which exists only
# once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)

# Chains are stitched on the tree, so that they can follow its leaves.
source [file join $::env(COMMON_FLOW_DIR) scan_stitch.tcl]
source [file join $::env(COMMON_FLOW_DIR) macro_clock_attach.tcl]

# The chains end on ports that the flow left unbuffered at floorplan, when
# they were still unread or tied. The clock ports keep their trees.
source [file join $::env(COMMON_FLOW_DIR) port_buffers.tcl]
puts "Port buffers: [port_buffers_insert $::env(CLOCK_PORTS)] added"

estimate_parasitics -placement
if {[info exists ::env(LEVEL_POST_CTS_TCL)]} {
    foreach script $::env(LEVEL_POST_CTS_TCL) {
        source $script
    }
    source $::env(LEVEL_SDC_FILE)
    estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose

source [file join $::env(COMMON_FLOW_DIR) clock_ndr.tcl]
report_clock_skew
