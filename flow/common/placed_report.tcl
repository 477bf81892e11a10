# ==========================================================================
# placed_report.tcl
# Timing, cell counts and picture of a placed level
# ==========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(COMMON_FLOW_DIR) scan_twin.tcl]

read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(PLACED_REPORT_DIR)
set report [open [file join $::env(PLACED_REPORT_DIR) placed.rpt] w]

proc say {text} {
    upvar report report
    puts $text
    puts $report $text
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

set slow_wns  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set slow_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set slow_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
set fast_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $::env(PLACED_REPORT_DIR) setup_slow.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 \
    > [file join $::env(PLACED_REPORT_DIR) hold_fast.rpt]

# --------------------------------------------------------------------------
# Cells and area
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 taps 0 logic 0]
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    if {[is_register_master $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[string match BUF* $name] || [string match HB* $name]} {
        dict incr counts buffers
    } elseif {[string match INV* $name]} {
        dict incr counts inverters
    } else {
        dict incr counts logic
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set placed     [llength [$block getInsts]]
set cells      [expr {$placed - [dict get $counts macros] - [dict get $counts taps]}]
set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die        [$block getDieArea]

say "Placed level [$block getName]"
say [format "  die                 %8.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
say [format "  core area           %10.1f um2" $core_area]
say [format "  cell area           %10.1f um2 (taps included)" $cell_area]
say [format "  macro area          %10.1f um2" $macro_area]
say [format "  utilization         %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
say [format "  placed instances    %8d" $placed]
dict for {kind count} $counts {
    say [format "    %-17s %8d" $kind $count]
}
say [format "  SLVT share          %10.1f %% of %d cells (taps and macros left out)" \
         [expr {100.0 * $slvt / max(1, $cells)}] $cells]
say [format "  setup WNS slow      %10.1f ps" $slow_wns]
say [format "  setup TNS slow      %10.1f ps" $slow_tns]
say [format "  hold WNS slow       %10.1f ps" $slow_hold]
say [format "  hold WNS fast       %10.1f ps" $fast_hold]
close $report

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

save_image -resolution [expr {[ord::dbu_to_microns [$die dy]] / 1200.0}] \
    [file join $::env(PLACED_REPORT_DIR) placed.png]
