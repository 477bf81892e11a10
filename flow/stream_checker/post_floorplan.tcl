# ==========================================================================
# post_floorplan.tcl
# Scan flops, reserved tracks and the side arrays' blockage after the floorplan
# ==========================================================================

source [file join $::env(COMMON_FLOW_DIR) scan_replace.tcl]
source [file join $::env(COMMON_FLOW_DIR) reserve_tracks.tcl]
source [file join $::env(PARTITION_FLOW_DIR) slot_blockage.tcl]
