# ==========================================================================
# scan_return.tcl
# Return of the partitions' chains through the top's registers
# ==========================================================================

# Chains 0 to 23 run through the eight partitions from west to east and
# return to their scan_out ports on the west edge. T17 left that return as
# one buffered wire of about 850 um from u_port7, and its outputs missed the
# functional output budget by up to 395.5 ps at SS. Here each of those
# chains takes SCAN_RETURN_STATIONS of the top's own clk registers on its
# way back: one near each of as many evenly spaced points on the line from
# the east partition's scan_out pin to the chain's port, the last of them a
# register with a reset (so that scan_out is known after reset) nearest the
# port. Each register leaves the top's own chain (24 or 25) for it; the last
# register and the synchronizer stages of those chains stay where they are.
# The script runs after scan_stitch.tcl and port_buffers.tcl, in the clock
# tree stage, and before scan_wires.tcl buffers the new wires. The stage
# sources it inside a procedure, so the names that its procedures share are
# global.

set ::scan_return_block  [ord::get_db_block]
set scan_return_stations $::env(SCAN_RETURN_STATIONS)
set scan_return_chains   [lindex $::env(SCAN_PARTITIONS) 1]

proc scan_return_bterm {name} {
    set bterm [$::scan_return_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_return: no port $name"
    }
    return $bterm
}

proc scan_return_bterm_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_return_is_port_buffer {inst} {
    return [string match port_buffer_* [$inst getName]]
}

# The chain's next register after a net: the register whose SI the net
# drives, through port buffers. Returns "" at the chain's end.
proc scan_return_next {net} {
    while {1} {
        set next ""
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {$next ne ""} {
                    error "scan_return: net [$net getName] drives two scan inputs"
                }
                set next $inst
            } elseif {[scan_return_is_port_buffer $inst]} {
                set buffer $inst
            }
        }
        if {$next ne ""} {
            return $next
        }
        if {$buffer eq ""} {
            return ""
        }
        set net [[$buffer findITerm Y] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

# The registers of the top's own chain on a scan_in port, in order
proc scan_return_own_chain {number} {
    set chain {}
    set net [[scan_return_bterm "scan_in\[$number\]"] getNet]
    while {1} {
        set inst [scan_return_next $net]
        if {$inst eq ""} {
            break
        }
        if {[llength $chain] > 100000} {
            error "scan_return: chain $number does not end"
        }
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    return $chain
}

# Takes a register out of its chain: its successor's SI takes the net that
# fed the register's own SI.
proc scan_return_unlink {inst} {
    set feed [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    set successor ""
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            set successor $iterm
        }
    }
    if {$feed eq "NULL" || $successor eq ""} {
        error "scan_return: [$inst getName] is not inside a chain"
    }
    $successor disconnect
    $successor connect $feed
    [$inst findITerm SI] disconnect
}

# --------------------------------------------------------------------------
# Registers that may move: the top's own clk chains but their ends and
# synchronizer stages
# --------------------------------------------------------------------------

lassign $::env(SCAN_CHAINS) scan_return_clock scan_return_first scan_return_count
set ::scan_return_free [dict create]
for {set number $scan_return_first} {$number < $scan_return_first + $scan_return_count} {incr number} {
    set chain [scan_return_own_chain $number]
    if {[llength $chain] < 2} {
        error "scan_return: own chain $number holds [llength $chain] registers"
    }
    foreach inst [lrange $chain 0 end-1] {
        if {[regexp {_sync\.} [$inst getName]]} {
            continue
        }
        dict set ::scan_return_free $inst [stitch_center $inst]
    }
}
puts "Scan return: [dict size $::scan_return_free] registers of chains $scan_return_first to\
      [expr {$scan_return_first + $scan_return_count - 1}] may move"

proc scan_return_nearest {x y reset} {
    set best ""
    set best_distance 0
    dict for {inst center} $::scan_return_free {
        if {$reset && ![stitch_is_reset_end $inst]} {
            continue
        }
        lassign $center cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "scan_return: no register left near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    dict unset ::scan_return_free $best
    return $best
}

# --------------------------------------------------------------------------
# Returns
# --------------------------------------------------------------------------

set scan_return_moved 0
for {set number 0} {$number < $scan_return_chains} {incr number} {
    set port [scan_return_bterm "scan_out\[$number\]"]
    set side [$port getNet]
    set buffer ""
    foreach iterm [$side getITerms] {
        if {[$iterm isOutputSignal] && [scan_return_is_port_buffer [$iterm getInst]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        error "scan_return: scan_out\[$number\] has no port buffer"
    }
    set input [$buffer findITerm A]
    set end [$input getNet]
    set source ""
    foreach iterm [$end getITerms] {
        if {[$iterm isOutputSignal]} {
            set source $iterm
        }
    }
    if {$source eq "" || [[$source getMTerm] getName] ne "scan_out\[$number\]"} {
        error "scan_return: scan_out\[$number\] is not driven by a partition's scan_out\[$number\]"
    }
    lassign [$source getAvgXY] ok sx sy
    if {!$ok} {
        error "scan_return: no location for [[$source getInst] getName]/scan_out\[$number\]"
    }
    lassign [scan_return_bterm_location $port] ex ey

    set tail {}
    for {set station 1} {$station <= $scan_return_stations} {incr station} {
        set x [expr {$sx + ($ex - $sx) * $station / $scan_return_stations}]
        set y [expr {$sy + ($ey - $sy) * $station / $scan_return_stations}]
        lappend tail [scan_return_nearest $x $y [expr {$station == $scan_return_stations}]]
    }

    set net $end
    set hops {}
    lassign [list $sx $sy] px py
    foreach inst $tail {
        scan_return_unlink $inst
        [$inst findITerm SI] connect $net
        set net [stitch_output_net $::scan_return_block $inst]
        lassign [stitch_center $inst] cx cy
        lappend hops [format %.0f [ord::dbu_to_microns [expr {abs($cx - $px) + abs($cy - $py)}]]]
        lassign [list $cx $cy] px py
        incr scan_return_moved
    }
    lappend hops [format %.0f [ord::dbu_to_microns [expr {abs($ex - $px) + abs($ey - $py)}]]]
    $input disconnect
    $input connect $net
    puts "Scan return: chain $number through [join [lmap inst $tail {$inst getName}] { }]; hops (um) [join $hops { }]"
}
puts "Scan return: $scan_return_moved registers moved onto the returns of chains 0 to [expr {$scan_return_chains - 1}]"
