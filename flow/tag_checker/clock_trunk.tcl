# ==========================================================================
# clock_trunk.tcl
# Balanced clock trunk to the partitions
# ==========================================================================

# The tree builder took the partitions' pins and the top's own subtree as
# nine sinks of one cluster and strung them on one chain of long-wire
# buffers, 2 ns deep. Its cells on that level are removed and a binary tree
# is built instead: a root under the clock pin, then one buffer over each
# half of the row and one over each pair of partitions, so that every
# partition pin sees the same buffers and lengths of wire. No buffer drives
# more than CLOCK_TRUNK_REACH um of trunk: repeaters stand between (T17's
# root drove 230 um to each half, whose input slew was 570 ps). Each pair's
# net also feeds the region buffers of the top's sinks beside its two
# partitions (clock_split.tcl).
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set port   [$block findBTerm clk]
set root_net [$port getNet]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [list $inst [lindex [[$inst findITerm clk] getAvgXY] 1]]
    }
}
set partitions [lsort -integer -index 1 $partitions]
if {[llength $partitions] != 8} {
    error "clock_trunk: [llength $partitions] partitions, the trunk is built for 8"
}
set splits {}
foreach inst [$block getInsts] {
    if {[string match clock_core_split_* [$inst getName]]} {
        lappend splits $inst
    }
}

# Cells between the clock pin and the nine sinks
set removed 0
set doomed  {}
set pending [list $root_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || $inst in $splits} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
        lappend doomed $inst
    }
}
foreach inst [lsort -unique $doomed] {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
        odb::dbNet_destroy $output_net
    }
    incr removed
}
foreach iterm [concat [lmap entry $partitions {[lindex $entry 0] findITerm clk}] [lmap split $splits {$split findITerm A}]] {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc trunk_cell {block master name x y input} {
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

# A trunk buffer at x y, fed from the net of a buffer at from_x from_y,
# with repeaters evenly between wherever the run is longer than the reach
proc trunk_buffer {block master name x y input {from {}}} {
    if {[llength $from]} {
        lassign $from from_x from_y
        set reach [expr {$::env(CLOCK_TRUNK_REACH) * [$block getDbUnitsPerMicron]}]
        set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
        set repeaters [expr {int(ceil(double($length) / $reach)) - 1}]
        for {set index 1} {$index <= $repeaters} {incr index} {
            set share [expr {double($index) / ($repeaters + 1)}]
            set input [trunk_cell $block $master ${name}_repeater$index \
                           [expr {round($from_x + $share * ($x - $from_x))}] \
                           [expr {round($from_y + $share * ($y - $from_y))}] $input]
        }
    }
    return [trunk_cell $block $master $name $x $y $input]
}

# Buffers stand in the band, four rows above the partitions' clock pins.
# Each partition's pin has a buffer of its own above it, so that the pair's
# net feeds buffers only. The global router takes a net that reaches a clock
# pin of a timing model for a leaf net and routes it on the signal layers:
# on T21's tree-stage database it put the pair nets, 47 um to the
# partitions' pins, on M2 to M5, and at FF the partitions' clock pins read
# 167 to 256 ps (slew up to 309 ps) where the placement estimate read 241 to
# 246 ps.
set pin_y [lindex [[[lindex $partitions 0 0] findITerm clk] getAvgXY] 2]
set y     [expr {$pin_y + 4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set xs    [lmap entry $partitions {lindex $entry 1}]
set port_x [[$port getBBox] xMin]

set root_y [expr {$y + 20000}]
set trunk [trunk_buffer $block $master clock_trunk_root $port_x $root_y $root_net]
set pair_nets {}
for {set half 0} {$half < 2} {incr half} {
    set quarter_x [expr {([lindex $xs [expr {4 * $half + 1}]] + [lindex $xs [expr {4 * $half + 2}]]) / 2}]
    set half_net [trunk_buffer $block $master clock_trunk_half$half $quarter_x $y $trunk [list $port_x $root_y]]
    for {set pair 0} {$pair < 2} {incr pair} {
        set first [expr {4 * $half + 2 * $pair}]
        set pair_x [expr {([lindex $xs $first] + [lindex $xs [expr {$first + 1}]]) / 2}]
        set pair_net [trunk_buffer $block $master clock_trunk_pair[expr {2 * $half + $pair}] $pair_x $y $half_net \
                          [list $quarter_x $y]]
        foreach index [list $first [expr {$first + 1}]] {
            set partition [lindex $partitions $index 0]
            set pin_net [trunk_cell $block $master clock_trunk_pin$index [lindex $partitions $index 1] $y $pair_net]
            [$partition findITerm clk] connect $pin_net
        }
        lappend pair_nets $pair_net
    }
}
# Region r lies beside partition r, which pair r / 2 feeds.
foreach split $splits {
    regexp {clock_core_split_(\d+)$} [$split getName] -> region
    [$split findITerm A] connect [lindex $pair_nets [expr {$region / 2}]]
}
set placed 0
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        incr placed
    }
}
puts "Clock trunk: $removed cells of the tree removed, $placed trunk buffers placed, [llength $splits] region buffers fed"
