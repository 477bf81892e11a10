# ==========================================================================
# grt_hold.tcl
# Hold repair on global-route parasitics, before the detailed route
# ==========================================================================

# The tree stage repairs hold on placement parasitics. The global route
# lengthens the clock and data wires, and hold paths between registers on
# different clock branches then miss by up to 80 ps at FF (run P14). This
# stage repairs hold alone on the global route's parasitics, with the same
# margin as the tree stage, and routes the new buffers incrementally; the
# setup repair after global routing stays off (run P13).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "GRT hold: before repair, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts "GRT hold: after repair, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
      worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
write_guides $::env(RESULTS_DIR)/route.guide
