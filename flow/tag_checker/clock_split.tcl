# ==========================================================================
# clock_split.tcl
# Separate the top's own clock sinks from the partitions, by region
# ==========================================================================

# The partitions' registers are clocked a partition's insertion delay after
# their clock pins. The top's own registers and clock gates move behind one
# buffer for each partition's column of the band (a region reaches midway to
# the next partition), so that the tree gives each region a subtree of its
# own, which the trunk feeds beside the region's partition and whose delay
# can be set after the tree. With one buffer at the clock pin for the whole
# band (T17), the top's tree crossed the die and its registers arrived 450
# to 1,070 ps after the clock pin at SS.
set block      [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set buffer     [[ord::get_db] findMaster $::env(CLOCK_SPLIT_CELL)]
set gate_cell  [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]

# Region bounds along x, midway between neighbouring partitions
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partitions [list [$box xMin] [$box xMax]]
    }
}
set partitions [lsort -integer -index 0 $partitions]
set pin_xs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
        lappend pin_xs $pin_x
    }
}
set pin_xs [lsort -integer $pin_xs]
set bounds {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
    lappend bounds [expr {([lindex $partitions [expr {$index - 1}] 1] + [lindex $partitions $index 0]) / 2}]
}
proc clock_split_region {x bounds} {
    set region 0
    foreach bound $bounds {
        if {$x < $bound} {
            break
        }
        incr region
    }
    return $region
}

# The band's clock gates drive whole pipeline stages (up to 273 registers)
# whose tree the tree builder roots at the registers' centre, up to 130 um
# from the gate: an ICGx1 there gave 335 ps of slew (T17). Each gate of the
# top takes the stronger cell of the same function.
# A gate farther than CLOCK_GATE_REACH um from the centre of its registers
# moves there, since the tree below it starts there.
set gates 0
set gates_moved 0
set gate_reach [expr {$::env(CLOCK_GATE_REACH) * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst getMaster] getName] ne [$gate_cell getName]} {
        $inst swapMaster $gate_cell
        incr gates
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lassign [$inst getLocation] x y
    if {abs($centre_x - $x) + abs($centre_y - $y) > $gate_reach} {
        $inst setLocation $centre_x $centre_y
        incr gates_moved
    }
}

set moved 0
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend sinks [clock_split_region $x $bounds] [list $iterm $x $y]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {region members} $sinks {
    set core_clock [odb::dbNet_create $block clk_core_$region]
    $core_clock setSigType CLOCK
    set split [odb::dbInst_create $block $buffer clock_core_split_$region]
    foreach member $members {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $core_clock
        incr moved
    }
    [$split findITerm A] connect $clock_net
    [$split findITerm Y] connect $core_clock
    # Beside the trunk buffer of the region's pair of partitions, midway
    # between their clock pins and two rows above the trunk, so that the
    # trunk's last nets stay short; the tree below starts at the sinks.
    set pair [expr {$region / 2}]
    set x [expr {([lindex $pin_xs [expr {2 * $pair}]] + [lindex $pin_xs [expr {2 * $pair + 1}]]) / 2}]
    $split setLocation $x [expr {$pin_y + 6 * $row_height}]
    $split setPlacementStatus PLACED
}
detailed_placement
puts "Clock split: $moved top clock sinks behind [dict size $sinks] region buffers, $gates clock gates to\
      [$gate_cell getName], $gates_moved moved to their registers"
