# ==========================================================================
# reserve_tracks.tcl
# Routing obstructions over the reserved tracks
# ==========================================================================

source [file join [file dirname [info script]] tracks.tcl]

set block      [ord::get_db_block]
set layer_name $::env(RESERVED_TRACK_LAYER)
set layer      [[ord::get_db_tech] findLayer $layer_name]
set half_width [expr {[$layer getWidth] / 2}]
set die        [$block getDieArea]

# One obstruction of the layer's minimum width along each reserved track,
# across the whole die
set count 0
foreach position [reserved_track_positions $layer_name] {
    if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer \
            [$die xMin] [expr {$position - $half_width}] [$die xMax] [expr {$position + $half_width}]
    } else {
        odb::dbObstruction_create $block $layer \
            [expr {$position - $half_width}] [$die yMin] [expr {$position + $half_width}] [$die yMax]
    }
    incr count
}
puts "Reserved $count $layer_name tracks"
