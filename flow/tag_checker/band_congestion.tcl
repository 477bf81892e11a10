# ==========================================================================
# band_congestion.tcl
# Global-route usage of the band and its west cut
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
set guides $::env(REPORTS_DIR)/3_route.guide
write_guides $guides

# The band lies above the partition row. The west cut is the vertical line
# at the west edge of the first partition, where the band carries the most.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set band_bottom 0
set cut_x [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
        set cut_x [expr {min($cut_x, [[$inst getBBox] xMin])}]
    }
}
set band_top   [[$block getDieArea] yMax]
set band_width [[$block getDieArea] dx]
set band_height [expr {$band_top - $band_bottom}]

# Wire length in the band, and nets across the cut, by layer
set file [open $guides]
set net ""
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 1 && $words ni {( )}} {
        set net [lindex $words 0]
        continue
    }
    if {[llength $words] != 5} continue
    lassign $words x0 y0 x1 y1 layer_name
    if {$y1 <= $band_bottom} continue
    set layer [$tech findLayer $layer_name]
    set low  [expr {max($y0, $band_bottom)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        dict incr length $layer_name [expr {$x1 - $x0}]
        if {$x0 < $cut_x && $x1 > $cut_x} { dict set crossing $layer_name $net 1 }
    } else {
        dict incr length $layer_name [expr {$y1 - $low}]
    }
}
close $file

set report [open $::env(REPORTS_DIR)/3_band_usage.txt w]
puts $report [format "Band %.1f um high above the row, west cut at x = %.1f um" \
    [ord::dbu_to_microns $band_height] [ord::dbu_to_microns $cut_x]]
puts $report [format "%-6s %10s %12s %10s %10s" layer "usage %" "cut nets" tracks "cut %"]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [expr {$band_height / $pitch}]
        set capacity [expr {double($tracks) * $band_width}]
    } else {
        set tracks [expr {$band_width / $pitch}]
        set capacity [expr {double($tracks) * $band_height}]
    }
    set used [expr {[dict exists $length $layer_name] ? [dict get $length $layer_name] : 0}]
    set nets [expr {[dict exists $crossing $layer_name] ? [dict size [dict get $crossing $layer_name]] : 0}]
    set cut_tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? $tracks : 0}]
    puts $report [format "%-6s %10.1f %12d %10d %10s" $layer_name [expr {100.0 * $used / $capacity}] \
        $nets $cut_tracks [expr {$cut_tracks ? [format %.1f [expr {100.0 * $nets / $cut_tracks}]] : "-"}]]
}
close $report
puts [read [set file [open $::env(REPORTS_DIR)/3_band_usage.txt]]]
close $file
