# ==========================================================================
# floorplan.tcl
# Partition row, top-level pins and reserved M7 tracks
# ==========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# --------------------------------------------------------------------------
# Partition row
# --------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "stream_checker"} { lappend partitions [$inst getName] }
}
set partitions [lsort -dictionary $partitions]

set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Each origin is a multiple of 0.432 um (M3, M5 and site pitches), so the
# partition's pins stay on the top's tracks.
set origin_grid 0.432
set step  [expr {ceil(($partition_width + $::env(TOP_CHANNEL_WIDTH)) / $origin_grid) * $origin_grid}]
set x     [expr {round(($die_width - ([llength $partitions] - 1) * $step - $partition_width) / 2 / $origin_grid) * $origin_grid}]
foreach name $partitions {
    place_macro -macro_name $name -location [list $x $::env(TOP_PARTITION_Y)] -orientation R0
    set x [expr {$x + $step}]
}

# --------------------------------------------------------------------------
# Reserved M7 tracks
# --------------------------------------------------------------------------

# Every fourth M7 track is left to the chip's own routing, with an
# obstruction along it and no pin on it.
source [file join [file dirname [info script]] .. common reserve_tracks.tcl]
set reserved_m7 [reserved_track_positions M7]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common pin_order.tcl]

# Free tracks of a layer in dbu, in ascending order, reserved M7 tracks left out
proc free_tracks {layer_name reserved} {
    foreach track $reserved { set skip($track) 1 }
    set free {}
    foreach track [track_positions $layer_name] {
        if {![info exists skip($track)]} { lappend free $track }
    }
    return [lsort -integer $free]
}

# Places each {pin target} pair in turn on the next layer of the list, on the
# first free track at or past its target, so that the list keeps its order.
# With nearest set, a pin takes the free track nearest its target, on either
# side (the clock pin: first at or past the centre, it lay 0.117 um east of
# it in T6 and T10, over one M7 pitch).
proc place_pin_list {pairs layer_names edge reserved {nearest 0}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set depth 0.2

    foreach name $layer_names {
        set layer [$tech findLayer $name]
        set tracks($name) [free_tracks $name $reserved]
        set next($name)  0
        set width($name) [ord::dbu_to_microns [$layer getWidth]]
    }

    set turn 0
    foreach {pin target} $pairs {
        set name [lindex $layer_names [expr {$turn % [llength $layer_names]}]]
        incr turn
        set target_dbu [ord::microns_to_dbu $target]
        set index $next($name)
        while {$index < [llength $tracks($name)] && [lindex $tracks($name) $index] < $target_dbu} {
            incr index
        }
        if {$nearest && $index > $next($name) &&
            ($index >= [llength $tracks($name)] ||
             $target_dbu - [lindex $tracks($name) [expr {$index - 1}]] < [lindex $tracks($name) $index] - $target_dbu)} {
            incr index -1
        }
        if {$index >= [llength $tracks($name)]} {
            utl::error FLW 905 "No free $name track left for $pin"
        }
        # Pins on one layer stay two tracks apart to leave their access open.
        set next($name) [expr {$index + 2}]
        set position [ord::dbu_to_microns [lindex $tracks($name) $index]]

        switch $edge {
            south { set location [list $position [expr {$depth / 2}]] }
            north { set location [list $position [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]] }
            west  { set location [list [expr {$depth / 2}] $position] }
        }
        if {$edge eq "west"} {
            set size [list $depth $width($name)]
        } else {
            set size [list $width($name) $depth]
        }
        place_pin -pin_name $pin -layer $name -location $location -pin_size $size
    }
}

# Evenly spaced targets from start, by step
proc spaced_pairs {pins start step} {
    set pairs {}
    foreach pin $pins {
        lappend pairs $pin $start
        set start [expr {$start + $step}]
    }
    return $pairs
}

set pin_step 0.128
foreach section [read_pin_order $::env(PIN_ORDER_FILE)] {
    set layers [dict get $section layers]
    set pins   [concat [dict get $section first] [dict get $section second]]
    switch [dict get $section edge] {
        south {
            # Each top pin lies under the partition pin that it feeds, so the
            # order along the edge is the partition's own.
            foreach name $partitions {
                set inst [$block findInst $name]
                set under {}
                foreach pin $pins {
                    set net [[$block findBTerm $pin] getNet]
                    foreach iterm [$net getITerms] {
                        if {[$iterm getInst] eq $inst} {
                            set box [$iterm getBBox]
                            lappend under [list $pin [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
                        }
                    }
                }
                set pairs {}
                foreach item [lsort -real -index 1 $under] { lappend pairs {*}$item }
                place_pin_list $pairs $layers south $reserved_m7
            }
        }
        north {
            # The centre pin (the clock) on the upper layer, the first half
            # of the list west of it and the second half east of it
            set centre [expr {$die_width / 2}]
            set first  [dict get $section first]
            set west_start [expr {$centre - ([llength $first] + 1) * $pin_step}]
            place_pin_list [spaced_pairs $first $west_start $pin_step] $layers north $reserved_m7
            place_pin_list [list [dict get $section centre] $centre] [lrange $layers end end] north $reserved_m7 1
            place_pin_list [spaced_pairs [dict get $section second] [expr {$centre + $pin_step}] $pin_step] \
                $layers north $reserved_m7
        }
        west {
            # Upward from the south end of the list to the north edge of the band
            set start [expr {$die_height - 2.0 - [llength $pins] * $pin_step}]
            place_pin_list [spaced_pairs $pins $start $pin_step] $layers west $reserved_m7
        }
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    utl::error FLW 908 "[llength $unplaced] ports have no pin, [lindex $unplaced 0] among them"
}

# --------------------------------------------------------------------------
# Edge rows
# --------------------------------------------------------------------------

# The rails of the first and last row lie on the core's edge, and pdngen
# drops their vias to the M5 straps (PDN-0195: 121 stacks on the VSS rail at
# the south edge and 8 on the VDD rail at the north edge in run T14). The
# stream port buffers on that south row were then fed along the rail alone:
# up to 10.1 mV on VSS in a static analysis of T14's placement (run IR2, see
# pdn.tcl), against 0.6 mV on VDD there. Both edge rows are taken out, so that every
# rail lies inside the core.
set core [$block getCoreArea]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
        odb::dbRow_destroy $row
        incr removed
    }
}
utl::info FLW 912 "$removed rows on the core's south and north edges removed"
