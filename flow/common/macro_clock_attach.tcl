# ==========================================================================
# macro_clock_attach.tcl
# Hang the macros' clock pins on the register tree
# ==========================================================================

source [file join [file dirname [info script]] scan_twin.tcl]

set block [ord::get_db_block]

# True when the buffer's input reaches the clock port through buffers only,
# so that its output is never gated
proc ungated_clock_buffer {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
    return 0
}

# Leaf drivers of the ungated tree: clock buffers whose output reaches
# registers. A macro must never hang behind a clock gate.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_register_master [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver ne "" && $registers > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && [ungated_clock_buffer [$driver getInst]]} {
        lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
}
if {[llength $::macro_clock_pins] && [llength $leaves] == 0} {
    error "macro_clock_attach: no leaf clock buffer found"
}

# Each pin joins the leaf net whose driver is nearest
foreach entry $::macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "Macro clocks: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
