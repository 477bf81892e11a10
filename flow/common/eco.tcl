# ==========================================================================
# eco.tcl
# Timing repair on the routed database
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
source [file join $::env(COMMON_FLOW_DIR) padding.tcl]

# Extracted parasitics of the routed wires, as sign-off sees them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set hold_slack  [worst_slack -min]
set setup_slack [worst_slack -max]
puts [format "ECO: routed setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
if {$hold_slack >= 0 && $setup_slack >= 0} {
    puts "ECO: nothing to repair"
    exit
}

# Cells that exist before the repair stay where they are.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_timing_helper
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins were added, resized or moved lose their wires and are
# routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
