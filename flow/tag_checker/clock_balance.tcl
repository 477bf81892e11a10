# ==========================================================================
# clock_balance.tcl
# Balance the top's registers against the partitions' registers
# ==========================================================================

set corner slow
estimate_parasitics -placement

# Mean arrival at the partitions' clock pins, in ps
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/clk]
    }
}
proc partition_pin_arrival {pins corner} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set total [expr {$total + [sta::time_sta_ui [dict get $arrival clk $corner]]}]
    }
    return [expr {$total / [llength $pins]}]
}

set file [open $::env(PARTITION_LATENCY_FILE)]
set internal [string trim [read $file]]
close $file

# Whichever side is early gets one delay cell at a time: the top's own
# registers ahead of clock_core_split, the partitions ahead of both halves
# of the trunk.
set delays 0
while {1} {
    set top     [mean_clock_arrival clk $corner]
    set target  [expr {[partition_pin_arrival $pins $corner] + $internal}]
    set short   [expr {$target - $top}]
    puts [format "Clock balance: top registers at %.1f ps, partition registers at %.1f ps" $top $target]
    if {abs($short) < $::env(CLOCK_BALANCE_TOLERANCE)} {
        break
    }
    if {$delays >= $::env(CLOCK_BALANCE_MAX_CELLS)} {
        error "clock_balance: $delays delay cells leave the levels [format %.1f $short] ps apart"
    }
    if {$short > 0} {
        set loads [get_pins clock_core_split/A]
        set near  clock_core_split
    } else {
        set loads [get_pins {clock_trunk_half0/A clock_trunk_half1/A}]
        set near  clock_trunk_root
    }
    lassign [[[ord::get_db_block] findInst $near] getLocation] x y
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_balance_$delays -net_name clock_balance_$delays
    estimate_parasitics -placement
    incr delays
}
puts "Clock balance: $delays delay cells"
