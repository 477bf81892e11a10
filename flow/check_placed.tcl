# ==========================================================================
# check_placed.tcl
# Placed database and flow settings against a level's targets
# ==========================================================================

set common [file join [file dirname [file normalize [info script]]] common]
source [file join $common tracks.tcl]
source [file join $common scan_twin.tcl]
source [file join $common pin_order.tcl]
source $::env(CHECK_TARGETS)

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set misses 0

proc miss {rule text} {
    incr ::misses
    set ::missed($rule) 1
    puts "MISS  $rule: $text"
}

# Only a rule without any miss is reported as met.
proc pass {rule text} {
    if {![info exists ::missed($rule)]} {
        puts "ok    $rule: $text"
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc overlaps {a_xl a_yl a_xh a_yh b_xl b_yl b_xh b_yh} {
    return [expr {$a_xl < $b_xh && $b_xl < $a_xh && $a_yl < $b_yh && $b_yl < $a_yh}]
}

# A flow setting, or a miss when the flow did not pass it
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        miss settings "the flow gives no $name"
        return ""
    }
    return $::env($name)
}

set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_xc  [expr {([$die xMin] + [$die xMax]) / 2}]
set core_yc [expr {([$core yMin] + [$core yMax]) / 2}]

# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------

# The top takes its outline from the partition's size and has no starting
# utilization, but its row, channels and band come from settings of its own.
if {[info exists target(starting_utilization)]} {
    set starting [setting STARTING_UTILIZATION]
    if {$starting ne "" && $starting != $target(starting_utilization)} {
        miss settings "STARTING_UTILIZATION is $starting, not $target(starting_utilization)"
    }
}
if {[info exists target(row_order)]} {
    set partition_y [setting TOP_PARTITION_Y]
    if {$partition_y ne "" && $partition_y != $target(row_y)} {
        miss settings "TOP_PARTITION_Y is $partition_y, not $target(row_y)"
    }
    set channel_width [setting TOP_CHANNEL_WIDTH]
    if {$channel_width ne "" && $channel_width > $target(channel_max)} {
        miss settings "TOP_CHANNEL_WIDTH is $channel_width um, over $target(channel_max) um"
    }
    set band_height [setting TOP_BAND_HEIGHT]
    if {$band_height ne "" && $band_height < $target(band_height)} {
        miss settings "TOP_BAND_HEIGHT is $band_height um, under $target(band_height) um"
    }
}
set aspect [setting OUTLINE_ASPECT]
if {$aspect ne "" && $aspect != $target(aspect)} {
    miss settings "OUTLINE_ASPECT is $aspect, not $target(aspect)"
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    set halo [setting $name]
    if {$halo ne "" && $halo < $target(macro_keepout)} {
        miss settings "$name is $halo um, under the $target(macro_keepout) um keep-out"
    }
}
foreach {name key} {MIN_ROUTING_LAYER min_routing_layer MAX_ROUTING_LAYER max_routing_layer
                    RESERVED_TRACK_LAYER reserved_layer} {
    set value [setting $name]
    if {$value ne "" && $value ne $target($key)} {
        miss settings "$name is $value, not $target($key)"
    }
}
set order_file [setting PIN_ORDER_FILE]
if {$order_file ne "" && [file normalize $order_file] ne [file normalize $target(pin_order_file)]} {
    miss settings "PIN_ORDER_FILE is $order_file, not $target(pin_order_file)"
}
pass settings "the flow's settings match the targets"

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

set die_aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($die_aspect - $target(aspect)) > $target(aspect_tolerance) * $target(aspect)} {
    miss outline [format "die is %.3f x %.3f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $die_aspect]
} else {
    pass outline [format "die %.3f x %.3f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $die_aspect]
}

set macros {}
set cells  {}
set area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
    if {![$inst isPlaced]} {
        miss placement "[$inst getName] is not placed"
    }
}
# A level with a starting utilization may lose a point of it in placement.
if {[info exists target(starting_utilization)]} {
    set utilization_min [expr {$target(starting_utilization) - 0.01}]
} else {
    set utilization_min $target(utilization_min)
}
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
if {$utilization < $utilization_min || $utilization > $target(utilization_max)} {
    miss utilization [format "%.1f%%, outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
                          [expr {100 * $utilization_min}] [expr {100 * $target(utilization_max)}]]
} else {
    pass utilization [format "%.1f%% of the core" [expr {100 * $utilization}]]
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

dict for {master_name count} $target(macro_count) {
    set found [llength [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]]
    if {$found != $count} {
        miss macros "$found $master_name, not $count"
    }
}

set keepout [ord::microns_to_dbu $target(macro_keepout)]
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {![$inst isFixed]} {
        miss macros "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss macros "$name lies outside the core"
    }

    # A level with a partition row is held to the row rules below instead.
    if {![info exists target(row_order)]} {
        # Planned half, and flush with the west or the east core edge
        set half [dict get $target(macro_half) $master]
        if {($half eq "south" && [$box yMax] > $core_yc) || ($half eq "north" && [$box yMin] < $core_yc)} {
            miss macros "$name is not in the $half half"
        }
        if {[$box xMin] == [$core xMin]} {
            set side west
        } elseif {[$box xMax] == [$core xMax]} {
            set side east
        } else {
            set side none
            miss macros "$name is against neither the west nor the east core edge"
        }

        # Pins facing inward: their mean lies on the side of the core's centre
        set sum 0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
                set pin_box [$iterm getBBox]
                incr sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                incr pins
            }
        }
        set pin_x [expr {$sum / max(1, $pins)}]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($side eq "west" && $pin_x <= $centre_x) || ($side eq "east" && $pin_x >= $centre_x)} {
            miss orientation "$name ([$inst getOrient]) on the $side edge has its pins facing outward"
        }
    } elseif {[$inst getOrient] ne $target(macro_orient)} {
        miss orientation "$name is placed [$inst getOrient], not $target(macro_orient)"
    }

    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                    [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
            miss macros "$name overlaps [$other getName]"
        }
    }

    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[overlaps [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}] \
                      [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]} {
            miss keepout "[$cell getName] lies within $target(macro_keepout) um of $name"
        }
    }
}

if {[info exists target(row_order)]} {
    pass macros "[llength $macros] macros fixed in the core, none overlapping"
    pass orientation "every macro placed $target(macro_orient)"
} else {
    pass macros "[llength $macros] macros in their halves against the core edges"
    pass orientation "every macro's pins face the centre"
}
pass keepout "no cell within $target(macro_keepout) um of a macro"

# --------------------------------------------------------------------------
# Partition row, channels and band
# --------------------------------------------------------------------------

# Without any macro only the count above is reported.
if {[info exists target(row_order)] && [llength $macros]} {
    set row_bottom [expr {[$die yMin] + [ord::microns_to_dbu $target(row_y)]}]
    set row {}
    foreach inst $macros {
        if {[[$inst getBBox] yMin] != $row_bottom} {
            miss row [format "%s stands at %.3f um, not in the row at %.3f um" [$inst getName] \
                          [microns [expr {[[$inst getBBox] yMin] - [$die yMin]}]] $target(row_y)]
        }
        lappend row [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    }
    set row [lsort -integer -index 1 $row]

    set order [lmap item $row {lindex $item 0}]
    if {$order ne $target(row_order)} {
        miss row "the row runs [join $order { }] from west to east, not [join $target(row_order) { }]"
    }

    set west_end [microns [expr {[lindex $row 0 1] - [$die xMin]}]]
    set east_end [microns [expr {[$die xMax] - [lindex $row end 2]}]]
    if {min($west_end, $east_end) < $target(end_width)} {
        miss row [format "end regions of %.3f and %.3f um, under %.1f um" $west_end $east_end $target(end_width)]
    }
    pass row [format "%d partitions at %.3f um in port order, end regions %.3f and %.3f um" \
                  [llength $row] $target(row_y) $west_end $east_end]

    set widest 0.0
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set width [microns [expr {[lindex $east 1] - [lindex $west 2]}]]
        set widest [expr {max($widest, $width)}]
        if {$width > $target(channel_max)} {
            miss channels [format "%.3f um between %s and %s, over %.1f um" \
                               $width [lindex $west 0] [lindex $east 0] $target(channel_max)]
        }
    }
    pass channels [format "channels up to %.3f um" $widest]

    set row_top [tcl::mathfunc::max {*}[lmap item $row {lindex $item 3}]]
    set band [microns [expr {[$die yMax] - $row_top}]]
    if {$band < $target(band_height)} {
        miss band [format "%.3f um above the row, under %.1f um" $band $target(band_height)]
    } else {
        pass band [format "%.3f um above the row" $band]
    }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set reserved_layer [$tech findLayer $target(reserved_layer)]
set reserved_half  [expr {[$reserved_layer getWidth] / 2}]
set reserved       [reserved_track_positions $target(reserved_layer)]
set reserved_horizontal [expr {[$reserved_layer getDirection] eq "HORIZONTAL"}]

# True when a box on the reserved layer covers part of a reserved track
proc on_reserved_track {box} {
    foreach position $::reserved {
        if {$::reserved_horizontal} {
            set low [$box yMin]
            set high [$box yMax]
        } else {
            set low [$box xMin]
            set high [$box xMax]
        }
        if {$low < $position + $::reserved_half && $high > $position - $::reserved_half} {
            return 1
        }
    }
    return 0
}

set listed {}
foreach section [read_pin_order $target(pin_order_file)] {
    set edge [dict get $section edge]
    set layers [dict get $section layers]
    set pins [concat [dict get $section first] [dict get $section second]]
    if {[dict get $section centre] ne ""} {
        lappend pins [dict get $section centre]
    }
    foreach pin_name $pins {
        lappend listed $pin_name
        set bterm [$block findBTerm $pin_name]
        if {$bterm eq "NULL"} {
            miss pins "$pin_name is in the pin order but not in the design"
            continue
        }
        if {![llength [$bterm getBPins]]} {
            miss pins "$pin_name has no pin shape"
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                switch $edge {
                    south   { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                    north   { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                    west    { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                    default { set on_edge [expr {[$box xMax] == [$die xMax]}] }
                }
                if {!$on_edge} {
                    miss pins "$pin_name is not on the $edge edge"
                }
                if {$layer ni $layers} {
                    miss pins "$pin_name is on $layer, not on [join $layers /]"
                }
                if {$layer eq $target(reserved_layer) && [on_reserved_track $box]} {
                    miss pins "$pin_name lies on a reserved $layer track"
                }
                if {$pin_name eq [dict get $section centre]} {
                    set pitch [lindex [[$block findTrackGrid [$box getTechLayer]] getGridPatternX 0] 2]
                    if {abs(([$box xMin] + [$box xMax]) / 2 - $die_xc) > $pitch} {
                        miss pins "$pin_name is not at the centre of the $edge edge"
                    }
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
        miss pins "[$bterm getName] is missing from the pin order"
    }
}
pass pins "[llength $listed] signal pins on their edges and layers, none on a reserved track"

# Supply pins and wires on the reserved layer keep off the reserved tracks.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
        miss supply "no $net_name net with a pin"
        continue
    }
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $target(supply_pin_layer)} {
                miss supply "$net_name has a pin on [[$box getTechLayer] getName]"
            }
            incr shapes
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $target(reserved_layer) && [on_reserved_track $box]} {
                miss supply "$net_name has a $target(reserved_layer) wire on a reserved track"
            }
        }
    }
    pass supply "$net_name has $shapes pin shapes"
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Nets that reach the scan enable port through buffers only
set enable_port [$block findBTerm $target(scan_enable)]
set enable_nets [dict create]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    miss scan "no $target(scan_enable) port"
} else {
    dict set enable_nets [[$enable_port getNet] getName] 1
}

proc driven_by_enable {net} {
    set visited {}
    while {$net ne "NULL" && ![dict exists $::enable_nets [$net getName]] && [$net getName] ni $visited} {
        lappend visited [$net getName]
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || ![dict exists $::enable_nets [$net getName]]} {
        return 0
    }
    foreach name $visited {
        dict set ::enable_nets $name 1
    }
    return 1
}

# The first two stages of a reset synchronizer keep their asynchronous
# reset and stay off the chains, because test_mode bypasses them. They are
# found by name and by an asynchronous reset pin on the master, never by
# master alone.
proc scan_exempt {inst} {
    if {![info exists ::target(scan_exempt_instances)] || [[$inst getMaster] findMTerm RESETN] eq "NULL"} {
        return 0
    }
    foreach prefix $::target(scan_exempt_instances) {
        if {[string first "$prefix." [$inst getName]] == 0} {
            return 1
        }
    }
    return 0
}

set scan_flops 0
set open_inputs 0
set exempt {}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {![is_register_master $master_name]} {
        continue
    }
    if {![is_scan_master $master_name]} {
        if {[scan_exempt $inst]} {
            lappend exempt [$inst getName]
        } else {
            miss scan "[$inst getName] ($master_name) is no scan flop"
        }
        continue
    }
    incr scan_flops
    if {![driven_by_enable [[$inst findITerm SE] getNet]]} {
        miss scan "SE of [$inst getName] is not driven from $target(scan_enable)"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_inputs
    }
}
if {[info exists target(scan_exempt_count)] && [llength $exempt] != $target(scan_exempt_count)} {
    miss scan "[llength $exempt] synchronizer flops left plain, not $target(scan_exempt_count): [join [lsort $exempt] { }]"
}
if {[llength $exempt]} {
    puts "note  scan: [llength $exempt] synchronizer flops left plain: [join [lsort $exempt] { }]"
}
pass scan "$scan_flops scan flops, SE from $target(scan_enable)"

# Back from a net through buffers and inverters to the port or the scan
# flop that drives it, as "port NAME" or "flop NAME"
proc chain_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_scan_master $master_name]} {
            return [list flop [$inst getName]]
        }
        if {![regexp {^(BUF|INV)} $master_name]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

if {$target(scan_stitched)} {
    # Each stage's source, then each chain followed from its scan_in port
    set next {}
    foreach inst $cells {
        if {![is_scan_master [[$inst getMaster] getName]]} {
            continue
        }
        set source [chain_source [[$inst findITerm SI] getNet]]
        if {![llength $source]} {
            miss chains "SI of [$inst getName] comes from no port or scan flop"
        } elseif {[dict exists $next $source]} {
            miss chains "[lindex $source 1] feeds two scan inputs"
        } else {
            dict set next $source [$inst getName]
        }
    }
    set on_chains 0
    for {set chain 0} {$chain < $target(scan_chains)} {incr chain} {
        set stage [list port "scan_in\[$chain\]"]
        set length 0
        while {[dict exists $next $stage] && $length <= $scan_flops} {
            set stage [list flop [dict get $next $stage]]
            incr length
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$out eq "NULL" || [chain_source [$out getNet]] ne $stage} {
            miss chains "chain $chain does not end at scan_out\[$chain\]"
        }
        incr on_chains $length
    }
    if {$on_chains != $scan_flops} {
        miss chains "$on_chains of $scan_flops scan flops are on the chains"
    }
    pass chains "$target(scan_chains) chains traced"
} else {
    puts "note  chains: not stitched yet, $open_inputs of $scan_flops scan inputs open"
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

# Supply pins and wires may also use the layers above the signal layers
# where the level has them (the top's M8 and M9 grid).
if {[info exists target(supply_upper_layers)]} {
    set supply_upper $target(supply_upper_layers)
} else {
    set supply_upper {}
}
set top_level [[$tech findLayer $target(max_routing_layer)] getRoutingLevel]

proc layer_allowed {layer supply} {
    if {[$layer getRoutingLevel] <= $::top_level} {
        return 1
    }
    return [expr {$supply && [$layer getName] in $::supply_upper}]
}

foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {![layer_allowed [$box getTechLayer] $supply]} {
                miss layers "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && ![layer_allowed [$box getTechLayer] $supply]} {
                miss layers "[$net getName] has a wire on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {[llength $supply_upper]} {
    pass layers "signal pins up to $target(max_routing_layer), supply pins and wires also on [join $supply_upper /]"
} else {
    pass layers "pins and supply wires up to $target(max_routing_layer)"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$misses} {
    puts "check_placed: $misses misses in [$block getName]"
    exit 1
}
puts "check_placed: [$block getName] meets its targets"
