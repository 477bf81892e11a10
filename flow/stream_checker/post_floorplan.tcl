# ==========================================================================
# post_floorplan.tcl
# Scan flops and reserved tracks after the floorplan
# ==========================================================================

source [file join $::env(COMMON_FLOW_DIR) scan_replace.tcl]
source [file join $::env(COMMON_FLOW_DIR) reserve_tracks.tcl]
