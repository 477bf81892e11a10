# ==========================================================================
# clock_balance.tcl
# Balance the top's subtrees against the partitions' registers
# ==========================================================================

# The top's registers are to arrive with the partitions' registers: the
# mean arrival at the partitions' clock pins plus the partition's own mean
# (its views' latency file). Each subtree of a region buffer (a clock buffer
# or a clock gate with the registers below it) that is early gets delay
# cells ahead of it, from the region buffer down: a subtree whose registers
# are early by a similar amount gets them once, at its root, and only the
# subtrees below that remain early get more. No subtree is pushed so far
# that its latest register passes the target by more than
# CLOCK_BALANCE_SPREAD ps. The region means alone (T17) left the band's
# gated stages 150 ps after its free registers.
set corner slow
estimate_parasitics -placement
set block [ord::get_db_block]
set step $::env(CLOCK_BALANCE_STEP)

proc partition_pin_arrival {corner} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins [$inst getName]/clk]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            set total [expr {$total + [sta::time_sta_ui [dict get $arrival clk $corner]]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

set file [open $::env(PARTITION_LATENCY_FILE)]
set internal [string trim [read $file]]
close $file

# A clock cell passes the clock on: buffers of the tree and clock gates
proc balance_clock_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}
proc balance_output {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    return [[$inst findITerm $pin] getNet]
}
proc balance_input {inst} {
    return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# Arrivals of the registers below a net: {count sum max}
proc balance_below {net} {
    upvar #0 ::balance_arrival arrival ::balance_memo memo
    set key [$net getName]
    if {[info exists memo($key)]} {
        return $memo($key)
    }
    set count 0
    set sum 0.0
    set latest -1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[balance_clock_cell $inst]} {
            set output [balance_output $inst]
            if {$output eq "NULL"} {
                continue
            }
            lassign [balance_below $output] c s m
        } elseif {[info exists arrival($inst)]} {
            lassign [list 1 $arrival($inst) $arrival($inst)] c s m
        } else {
            continue
        }
        incr count $c
        set sum [expr {$sum + $s}]
        set latest [expr {max($latest, $m)}]
    }
    set memo($key) [list $count $sum $latest]
    return $memo($key)
}

# Delay cells ahead of each early subtree on a net, then down the tree
proc balance_net {net offset target step spread} {
    upvar #0 ::balance_arrival arrival
    set cells 0
    # Registers on a net that also feeds clock cells get a leaf buffer of
    # their own when they are early, and the delay cells ahead of it.
    set direct {}
    set times {}
    set gates 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[balance_clock_cell $inst]} {
            incr gates
        } elseif {[info exists arrival($inst)]} {
            lappend direct $iterm
            lappend times $arrival($inst)
        }
    }
    if {$gates > 0 && [llength $direct] > 0} {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $offset}]
        set latest [expr {[tcl::mathfunc::max {*}$times] + $offset}]
        set delays [expr {min(round(($target - $mean) / $step), int(floor(($target + $spread - $latest) / $step)))}]
        if {$delays > 0} {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach iterm $direct {
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $direct]}]] \
                              [ord::dbu_to_microns [expr {$sum_y / [llength $direct]}]]]
            for {set index 0} {$index < $delays} {incr index} {
                set label clock_balance_$::balance_count
                insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins $pins \
                    -location $location -buffer_name $label -net_name $label
                set pins [get_pins $label/A]
                incr ::balance_count
            }
            incr cells $delays
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![balance_clock_cell $inst]} {
            continue
        }
        set output [balance_output $inst]
        if {$output eq "NULL"} {
            continue
        }
        lassign [balance_below $output] count sum latest
        if {$count == 0} {
            continue
        }
        set mean [expr {$sum / $count + $offset}]
        set latest [expr {$latest + $offset}]
        set delays [expr {min(round(($target - $mean) / $step), int(floor(($target + $spread - $latest) / $step)))}]
        if {$delays > 0} {
            set name [$inst getName]
            lassign [$inst getLocation] x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            for {set index 0} {$index < $delays} {incr index} {
                set label clock_balance_$::balance_count
                insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins [get_pins $name/[balance_input $inst]] \
                    -location $location -buffer_name $label -net_name $label
                incr ::balance_count
            }
            incr cells $delays
        } else {
            set delays 0
        }
        incr cells [balance_net $output [expr {$offset + $delays * $step}] $target $step $spread]
    }
    return $cells
}

set ::balance_count 0
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set target [expr {[partition_pin_arrival $corner] + $internal}]
    array unset ::balance_arrival
    array unset ::balance_memo
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies clk]} {
        error "clock_balance: no register of clk has a latency"
    }
    dict for {pin corners} [dict get $latencies clk] {
        set ::balance_arrival([sta::sta_to_db_inst [$pin instance]]) [sta::time_sta_ui [dict get $corners $corner]]
    }
    set added 0
    foreach split [lsort [lmap inst [$block getInsts] {
        expr {[string match clock_core_split_* [$inst getName]] ? [$inst getName] : [continue]}
    }]] {
        set net [[[$block findInst $split] findITerm Y] getNet]
        lassign [balance_below $net] count sum latest
        puts [format "Clock balance: round %d, %s: %d registers at %.1f ps (latest %.1f), partition registers at %.1f ps" \
                  $round $split $count [expr {$sum / max($count, 1)}] $latest $target]
        incr added [balance_net $net 0.0 $target $step $::env(CLOCK_BALANCE_SPREAD)]
    }
    puts "Clock balance: round $round, $added delay cells"
    estimate_parasitics -placement
    if {$added == 0} {
        break
    }
}
puts "Clock balance: $::balance_count delay cells"
