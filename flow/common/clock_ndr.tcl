# ==========================================================================
# clock_ndr.tcl
# Double spacing on the clock nets above the leaf drivers
# ==========================================================================

# A net is above the leaf drivers when any load is a buffer, an inverter or
# the clock pin of a clock gate whose output drives at least one pin, that is
# a cell that drives more clock; a net that also feeds registers beside such
# a cell is one of them. The tree builder's dummy loads drive nothing, so a
# net that feeds registers and a dummy load stays a leaf net. The trees are
# walked from the clock ports through the gates, so the nets that feed the
# retire buffer's slot gates and the subtrees behind them are found as well.
create_ndr -name clock_trunk -spacing $::env(CLOCK_NDR_SPACING)
set block [ord::get_db_block]
set pending {}
foreach port $::env(CLOCK_PORTS) {
    lappend pending [[$block findBTerm $port] getNet]
}

set visited {}
set trunk 0
set typed 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getId]]} {
        continue
    }
    dict set visited [$net getId] 1

    set tree_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set gate [expr {[string match ICG* $master] && [$iterm getSigType] eq "CLOCK"}]
        if {!$gate && ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            continue
        }
        set drives 0
        foreach output [$inst getITerms] {
            set output_net [$output getNet]
            if {[$output getIoType] ne "OUTPUT" || $output_net eq "NULL"} {
                continue
            }
            if {[llength [$output_net getBTerms]]} {
                set drives 1
            }
            foreach load [$output_net getITerms] {
                if {[$load getIoType] eq "INPUT"} {
                    set drives 1
                }
            }
            lappend pending $output_net
        }
        if {$drives} {
            incr tree_loads
        }
    }

    # The global router holds only CLOCK nets to the clock layers.
    if {$tree_loads > 0} {
        if {[$net getSigType] ne "CLOCK"} {
            $net setSigType CLOCK
            incr typed
        }
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "Clock trunk: $trunk nets above the leaf drivers with double spacing, $typed of them typed CLOCK here"
