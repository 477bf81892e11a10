# ==========================================================================
# scan_stitch.tcl
# Stitch scan chains by clock leaf and location
# ==========================================================================

# SCAN_CHAINS holds one group per clock: the clock, the first chain and
# the number of chains. SCAN_PARTITIONS, at the top only, names the
# hardened master and its chain count; chain k then runs through chain k
# of every partition from west to east.

source [file join [file dirname [info script]] scan_twin.tcl]

set block [ord::get_db_block]

proc stitch_port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Connect the driven net to an input pin, dropping the pin's old net
proc stitch_load {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Output net of a flop's QN, created when the flop drives nothing
proc stitch_output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# Drive an output port from the chain, removing a tie cell left without load
proc stitch_output_port {block name net} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {[llength [$old getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach tie $ties {
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $port connect $net
}

# Clock of each register, by instance name, from the constraints
proc stitch_register_clocks {} {
    set clocks [dict create]
    foreach pin [all_registers -clock_pins] {
        set names [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $names] == 1} {
            dict set clocks [[[sta::sta_to_db_pin $pin] getInst] getName] [lindex $names 0]
        }
    }
    return $clocks
}

proc stitch_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops on one clock leaf net follow each other, so that most scan paths
# see no skew and need no hold buffer. The leaves are dealt into strips of
# about equal flop count, one strip a chain, across the edge that holds the
# scan pins. Each chain runs away from that edge in one half of its strip
# and back in the other, so that both its ends lie at the edge.
proc stitch_order {flops count edge} {
    # Across is the coordinate along the pin edge, away the distance from it.
    if {$edge eq "north"} {
        set across 1
        set away   2
        set outward -decreasing
        set inward  -increasing
    } elseif {$edge eq "west"} {
        set across 2
        set away   1
        set outward -increasing
        set inward  -decreasing
    } else {
        error "scan_stitch: scan pins on the $edge edge are not handled"
    }

    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[stitch_center $inst]]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach member $members {
            incr x [lindex $member 1]
            incr y [lindex $member 2]
        }
        set size [llength $members]
        lappend groups [list $members [expr {$x / $size}] [expr {$y / $size}]]
    }

    set strips [lrepeat $count {}]
    set total  [llength $flops]
    set dealt  0
    foreach group [lsort -integer -index $across $groups] {
        set strip [expr {min($count - 1, $dealt * $count / $total)}]
        lset strips $strip [concat [lindex $strips $strip] [list $group]]
        incr dealt [llength [lindex $group 0]]
    }

    set chains {}
    foreach strip $strips {
        set half  [expr {[llength $strip] / 2}]
        set chain {}
        foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] order [list $outward $inward] {
            foreach group [lsort -integer $order -index $away $part] {
                foreach member [lsort -integer $order -index $away [lindex $group 0]] {
                    lappend chain [lindex $member 0]
                }
            }
        }
        lappend chains $chain
    }
    return $chains
}

# A synchronizer's first stage drives its second stage only, so the second
# stage follows it on the chain. Without this the first stage's output
# would also feed the next flop's scan input.
proc stitch_keep_synchronizers {block chain} {
    set moved {}
    foreach inst $chain {
        set name [$inst getName]
        if {[regexp {^(.*_sync)\.meta(.*)$} $name -> prefix suffix]} {
            set second ""
            foreach candidate $chain {
                if {[string match "$prefix.q*" [$candidate getName]]} {
                    set second $candidate
                }
            }
            if {$second ne ""} {
                dict set moved $second $inst
            }
        }
    }
    set ordered {}
    foreach inst $chain {
        if {[dict exists $moved $inst]} {
            continue
        }
        lappend ordered $inst
        foreach {second first} $moved {
            if {$first eq $inst} {
                lappend ordered $second
            }
        }
    }
    if {[llength $ordered] != [llength $chain]} {
        error "scan_stitch: synchronizer reordering lost flops"
    }
    set last [lindex $ordered end]
    if {[regexp {_sync\.meta} [$last getName]]} {
        error "scan_stitch: chain ends on a synchronizer's first stage ([$last getName])"
    }
    return $ordered
}

# A chain ends on a flop with a synchronous reset, so that scan_out is
# known after reset in the functional mode. Only a reset that acts whatever
# the enable counts ($_SDFF_, $_SDFFE_): in run P15b six chains ended on
# $_SDFFCE_ flops, whose reset waits for the enable, and their scan_out
# stayed unknown. Of the chain's reset flops,
# the one nearest its last flop is moved to its end, so that the return to
# the scan pin stays short; a synchronizer's stages stay in place. A chain
# without such a flop keeps its order.
proc stitch_is_reset_end {inst} {
    set name [$inst getName]
    return [expr {([string match {*$_SDFF_*} $name] || [string match {*$_SDFFE_*} $name]) &&
                  ![regexp {_sync\.} $name]}]
}

proc stitch_end_on_reset {chain} {
    lassign [stitch_center [lindex $chain end]] end_x end_y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $chain]} {incr index} {
        set inst [lindex $chain $index]
        if {![stitch_is_reset_end $inst]} {
            continue
        }
        lassign [stitch_center $inst] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best < 0 || $distance <= $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0 || $best == [llength $chain] - 1} {
        return $chain
    }
    set inst [lindex $chain $best]
    puts [format "Scan stitching: %s moved to the chain's end, %.1f um from the old end" \
              [$inst getName] [ord::dbu_to_microns $best_distance]]
    return [concat [lreplace $chain $best $best] [list $inst]]
}

# A chain of one clock without such a flop takes one from another chain of
# that clock: the reset flop nearest its last flop, from a chain that keeps
# at least one other. In P16 chain 18 held only flops without reset (the
# completion data registers), and its scan_out stayed unknown after reset.
proc stitch_lend_reset_flops {chains} {
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        if {[llength [lmap inst $chain {if {[stitch_is_reset_end $inst]} {set inst} else continue}]]} {
            continue
        }
        lassign [stitch_center [lindex $chain end]] end_x end_y
        set best {}
        set best_distance 0
        for {set other 0} {$other < [llength $chains]} {incr other} {
            set donor [lindex $chains $other]
            set resets [lmap inst $donor {if {[stitch_is_reset_end $inst]} {set inst} else continue}]
            if {$other == $index || [llength $resets] < 2} {
                continue
            }
            foreach inst $resets {
                lassign [stitch_center $inst] x y
                set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $other $inst]
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            puts "Scan stitching: no reset flop to lend to chain $index of its clock; it keeps its order"
            continue
        }
        lassign $best other inst
        set donor [lindex $chains $other]
        set position [lsearch -exact $donor $inst]
        lset chains $other [lreplace $donor $position $position]
        lset chains $index [concat $chain [list $inst]]
        puts [format "Scan stitching: %s lent from chain %d to chain %d, %.1f um from its end" \
                  [$inst getName] $other $index [ord::dbu_to_microns $best_distance]]
    }
    return $chains
}

# --------------------------------------------------------------------------
# Scan flops by clock
# --------------------------------------------------------------------------

set register_clocks [stitch_register_clocks]
set flops_by_clock  [dict create]
set unscanned       {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_register_master $master_name]} {
        continue
    }
    if {![is_scan_master $master_name]} {
        lappend unscanned [$inst getName]
        continue
    }
    if {![dict exists $register_clocks [$inst getName]]} {
        error "scan_stitch: no single clock at [$inst getName]"
    }
    set root [dict get $register_clocks [$inst getName]]
    dict lappend flops_by_clock $root $inst
}

# --------------------------------------------------------------------------
# Chains of this level's own flops
# --------------------------------------------------------------------------

set stitched 0
set lengths  {}
foreach {clock first count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops_by_clock $clock]} {
        error "scan_stitch: no scan flops on clock $clock"
    }
    set chains [stitch_lend_reset_flops [stitch_order [dict get $flops_by_clock $clock] $count $::env(SCAN_PIN_EDGE)]]
    dict unset flops_by_clock $clock

    for {set index 0} {$index < $count} {incr index} {
        set chain  [stitch_end_on_reset [stitch_keep_synchronizers $block [lindex $chains $index]]]
        set number [expr {$first + $index}]
        set net    [stitch_port_net $block "scan_in\[$number\]"]
        foreach inst $chain {
            stitch_load [$inst findITerm SI] $net
            set net [stitch_output_net $block $inst]
            incr stitched
        }
        stitch_output_port $block "scan_out\[$number\]" $net
        lappend lengths "$number:[llength $chain]"
    }
}
if {[dict size $flops_by_clock]} {
    error "scan_stitch: scan flops on clocks without chains: [dict keys $flops_by_clock]"
}

# --------------------------------------------------------------------------
# Chains through the partitions
# --------------------------------------------------------------------------

if {[info exists ::env(SCAN_PARTITIONS)] && $::env(SCAN_PARTITIONS) ne ""} {
    lassign $::env(SCAN_PARTITIONS) partition_master partition_chains
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partitions [list $inst [lindex [stitch_center $inst] 0]]
        }
    }
    set partitions [lmap entry [lsort -integer -index 1 $partitions] {lindex $entry 0}]
    if {[llength $partitions] == 0} {
        error "scan_stitch: no instance of $partition_master"
    }

    for {set number 0} {$number < $partition_chains} {incr number} {
        set net [stitch_port_net $block "scan_in\[$number\]"]
        foreach inst $partitions {
            stitch_load [$inst findITerm "scan_in\[$number\]"] $net
            set output [$inst findITerm "scan_out\[$number\]"]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_out_$number"]
                $output connect $net
            }
        }
        stitch_output_port $block "scan_out\[$number\]" $net
        lappend lengths "$number:[llength $partitions]x"
    }
}

puts "Scan stitching: $stitched flops on chains [join $lengths { }]"
puts "Scan stitching: [llength $unscanned] registers left off the chains: [join $unscanned { }]"
