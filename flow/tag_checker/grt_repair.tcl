# ==========================================================================
# grt_repair.tcl
# Setup repair by sizing alone, then hold repair, on global-route parasitics
# ==========================================================================

# The stock repair after global routing (run T10) removed 777 buffers and
# resized 633 cells in 59 minutes; the incremental global route after it
# then ended with congestion (GRT-0116) and the stage wrote no database.
# Here setup is repaired by sizing and threshold swaps only, which leave the
# nets as they are, and hold is repaired after it, as at the partition
# (grt_hold.tcl).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "GRT setup: before repair, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
puts "GRT setup: after repair, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts "GRT hold: before repair, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# In T11 the incremental global route after these repairs (2,318 cells
# resized, 1,178 hold buffers) left 16 gcells over capacity by one track
# each, round the response router under the clock root, and stopped
# (GRT-0116); the first global route had cleared the same area in its extra
# iterations. So the whole design is routed globally again, with the same
# iterations as the first route.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
estimate_parasitics -global_routing
puts "GRT repair: after the second global route, worst setup\
      [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
      worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# T16 read hold -40.1 ps before the hold repair and -56.3 ps after the
# second global route, and 140 pins over the slew limit at sign-off (T15).
# The partition's stage then repairs slew and hold on this route, hold in
# passes with incremental routes and the clock tree held in place; on P23b's
# tree it took hold from -80.3 to +6.0 ps in two passes (run P24). It
# writes the guides.
source [file join $::env(COMMON_FLOW_DIR) grt_hold.tcl]
