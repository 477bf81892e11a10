# ==========================================================================
# grt_repair.tcl
# Setup repair by sizing alone, then hold repair, on global-route parasitics
# ==========================================================================

# The stock repair after global routing (run T10) removed 777 buffers and
# resized 633 cells in 59 minutes; the incremental global route after it
# then ended with congestion (GRT-0116) and the stage wrote no database.
# Here setup is repaired by sizing and threshold swaps only, which leave the
# nets as they are, and the partition's hold-only repair (grt_hold.tcl)
# follows and routes the changes incrementally.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "GRT setup: before repair, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
puts "GRT setup: after repair, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
source [file join $::env(COMMON_FLOW_DIR) grt_hold.tcl]
