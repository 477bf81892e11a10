# ==========================================================================
# scan_enable_tree.tcl
# Balanced buffer tree for the scan enable
# ==========================================================================

# scan_en reaches every scan flop's SE pin and every clock gate's test
# enable, about 11,000 loads. The trees that repair_design and repair_timing
# grow for it reached nine buffer stages with a fanout of three, which
# missed the port budget by up to 80 ps. The loads are grouped here by
# recursive bisection of their placed positions instead, with one buffer
# at each group's centre, so that the tree has about five stages.
set block [ord::get_db_block]
set db    [ord::get_db]

set leaf_fanout   24
set branch_fanout 8
set leaf_master   [$db findMaster BUFx6f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]

# --------------------------------------------------------------------------
# Present distribution
# --------------------------------------------------------------------------

# The port buffer stays. Every buffer below it is taken out, and the loads
# it reached are kept.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

set port_net [[$block findBTerm scan_en] getNet]
set root_net $port_net
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
}

set loads   {}
set buffers {}
set nets    {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend loads $iterm
        }
    }
    if {$net ne $root_net} {
        lappend nets $net
    }
}

foreach iterm $loads {
    $iterm disconnect
}
foreach inst $buffers {
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}

# --------------------------------------------------------------------------
# New tree
# --------------------------------------------------------------------------

# Items are {x y iterm}, split across their wider spread until each group
# holds at most the given number.
proc bisect {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [bisect [lrange $sorted $half end] $limit]]
}

proc item_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

set items [lmap iterm $loads {item_of $iterm}]
set level 0
set limit $leaf_fanout
set master $leaf_master
set created 0
while {[llength $items] > $branch_fanout} {
    set next {}
    set index 0
    foreach group [bisect $items $limit] {
        set name "scan_enable_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            [lindex $item 2] connect $net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr created
    }
    set items $next
    set limit $branch_fanout
    set master $branch_master
    incr level
}
foreach item $items {
    [lindex $item 2] connect $root_net
}
puts "Scan enable tree: [llength $loads] loads, [llength $buffers] buffers removed, $created buffers in $level levels"
