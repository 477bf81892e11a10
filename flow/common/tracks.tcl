# ==========================================================================
# tracks.tcl
# Routing tracks of a layer and the reserved ones
# ==========================================================================

# Centre lines of a layer's tracks in its preferred direction, in DBU, from
# the database's track grid (y for a horizontal layer, x for a vertical one).
proc track_positions {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no track grid on $layer_name"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [$grid getGridY]
    }
    return [$grid getGridX]
}

# Every fourth track, counted from the first one of the grid, stays free for
# the chip's own routing.
proc track_is_reserved {index} {
    return [expr {$index % 4 == 0}]
}

proc reserved_track_positions {layer_name} {
    set reserved {}
    set index 0
    foreach position [track_positions $layer_name] {
        if {[track_is_reserved $index]} {
            lappend reserved $position
        }
        incr index
    }
    return $reserved
}
