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
        lappend leaves [list $net {*}[[$driver getInst] getLocation] [[[$driver getInst] findITerm A] getNet]]
    }
}
if {[llength $::macro_clock_pins] && [llength $leaves] == 0} {
    error "macro_clock_attach: no leaf clock buffer found"
}

# Each pin gets a buffer of its own beside the leaf driver nearest to it,
# fed from that driver's input net, so that it is clocked at the leaf level
# and the leaf's load stays as the tree built it. A macro clock pin (25 fF
# on the fakeregfile) on a leaf net took that leaf's slew to 90.6 ps at TT
# in run P16, against 60 ps, at the 14 registers beside two regfiles.
set macro_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$macro_buffer_master eq "NULL"} {
    error "macro_clock_attach: no BUFx4f_ASAP7_75t_L master"
}
set macro_buffers 0
foreach entry $::macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y input
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best net leaf_x leaf_y input
    if {$input eq "NULL"} {
        error "macro_clock_attach: leaf [$net getName] has no input net"
    }
    set name macro_clkbuf_$macro_buffers
    set buffer [odb::dbInst_create $block $macro_buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr macro_buffers
    puts [format "Macro clocks: %s/%s on %s from %s, whose leaf driver is %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$input getName] \
        [ord::dbu_to_microns $best_distance]]
}
puts "Macro clocks: $macro_buffers buffers added"
