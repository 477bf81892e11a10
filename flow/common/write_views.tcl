# ==========================================================================
# write_views.tcl
# Abstract LEF and one corner's Liberty of a level
# ==========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(COMMON_FLOW_DIR) tracks.tcl]

if {[llength $::env(CORNERS)] != 1} {
    error "write_views: load exactly one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set name   $::env(DESIGN_NAME)

read_db $::env(VIEW_DB)

# A routed level is timed on its tree and its extracted parasitics, a placed
# one on ideal clocks and placement estimates.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $::env(VIEW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Mean clock latency to the registers, which the top's own registers are
# balanced to
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set file [open [file join $::env(VIEW_DIR) ${name}_${corner}_latency.txt] w]
    puts $file [mean_clock_arrival clk]
    close $file
}

# The model takes the source latency into every arc, so none is set.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name \
    [file join $::env(VIEW_DIR) ${name}_$corner.lib]

# Every layer that the level uses is obstructed whole, which keeps the top's
# wires off it. Each reserved track is then listed as an obstruction of its
# own, so that the top can keep it open for the chip. Each session writes
# the same LEF.
set lef_path [file join $::env(VIEW_DIR) $name.lef]
write_abstract_lef -bloat_occupied_layers $lef_path

set layer_name $::env(RESERVED_TRACK_LAYER)
set layer      [[ord::get_db_tech] findLayer $layer_name]
set half       [expr {[$layer getWidth] / 2}]
set die        [[ord::get_db_block] getDieArea]
set reserved   [reserved_track_positions $layer_name]
set tracks     {}
foreach position $reserved {
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set box [list [$die xMin] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]]
    } else {
        set box [list [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]]
    }
    append tracks [format "     RECT  %s ;\n" [join [lmap value $box {ord::dbu_to_microns $value}] " "]]
}

set file [open $lef_path]
set text [read $file]
close $file
set obstruction [string first "  OBS" $text]
set marker [string first "    LAYER $layer_name ;\n" $text $obstruction]
if {$obstruction < 0 || $marker < 0} {
    error "write_views: no $layer_name obstruction in $lef_path"
}
set insert [expr {$marker + [string length "    LAYER $layer_name ;\n"]}]
set file [open $lef_path w]
puts -nonewline $file "[string range $text 0 [expr {$insert - 1}]]$tracks[string range $text $insert end]"
close $file
puts "write_views: [llength $reserved] reserved $layer_name tracks in $lef_path"
