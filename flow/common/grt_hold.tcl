# ==========================================================================
# grt_hold.tcl
# Slew and hold repair on global-route parasitics, before the detailed route
# ==========================================================================

# The tree stage repairs on placement parasitics. The global route
# lengthens the clock and data wires: hold paths between registers on
# different clock branches then miss by up to 80 ps at FF (run P14), and
# the retire buffer's 64-load write-data nets reach 630 to 730 ps of slew
# against 320 ps (P21, P23b). This stage repairs slew and capacitance, then
# hold, on the global route's parasitics and routes the changes
# incrementally; the setup repair after global routing stays off (run P13).
#
# While the new cells are legalized, the clock tree's buffers and gates
# stay where they are: in P23b the legalization moved cells by up to
# 19.2 um and hold went from +6.0 ps after the repair to -62.3 ps after the
# incremental route. Up to GRT_HOLD_PASSES repair passes run until hold
# is met on the rerouted nets.

proc grt_hold_worst {} {
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc grt_hold_worst_setup {} {
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# The drivers of the clock nets: buffers, clock gates and the port buffer
proc grt_hold_clock_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
                    lappend drivers $inst
                }
            }
        }
    }
    return [lsort -unique $drivers]
}

proc grt_hold_legalize {label} {
    set frozen [grt_hold_clock_drivers]
    foreach inst $frozen {
        $inst setPlacementStatus FIRM
    }
    puts "GRT hold: $label: [llength $frozen] clock tree cells held in place"
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt
    foreach inst $frozen {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    estimate_parasitics -global_routing
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "GRT hold: before repair, worst hold [grt_hold_worst] ps, worst setup [grt_hold_worst_setup] ps"
puts "GRT hold: before repair, [sta::max_slew_violation_count] slew and\
      [sta::max_capacitance_violation_count] capacitance violations"

repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -verbose
grt_hold_legalize slew
puts "GRT hold: after the slew repair, [sta::max_slew_violation_count] slew and\
      [sta::max_capacitance_violation_count] capacitance violations,\
      worst hold [grt_hold_worst] ps, worst setup [grt_hold_worst_setup] ps"

for {set pass 1} {$pass <= $::env(GRT_HOLD_PASSES)} {incr pass} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(HOLD_SLACK_MARGIN)} {
        break
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    grt_hold_legalize hold_$pass
    puts "GRT hold: after pass $pass, worst hold [grt_hold_worst] ps, worst setup [grt_hold_worst_setup] ps"
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
