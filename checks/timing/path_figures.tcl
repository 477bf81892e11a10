# ==========================================================================
# path_figures.tcl
# Slack, worst paths and boundary paths of one session
# ==========================================================================

# Runs after flat_design.tcl. Slacks are written in ps.

# Level of a path's start or end point: the partition instance, the top,
# or a pin of the level
proc timing_level {name} {
    if {[regexp {^(u_port\d+)/} $name -> instance]} {
        return $instance
    }
    if {[string first / $name] < 0} {
        return pin
    }
    return $::timing_inner_level
}

# Slack, start, end and route of each path found. The path ends of one
# search are freed by the next, so they are read at once.
proc timing_paths {args} {
    set found {}
    foreach path_end [find_timing_paths {*}$args] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        lappend found [list [get_property $path_end slack] $start $end "[timing_level $start]>[timing_level $end]"]
    }
    return $found
}

proc timing_worst {paths} {
    return [lindex [lsort -real -index 0 $paths] 0]
}

proc timing_path_line {check kind path} {
    lassign $path slack start end route
    timing_result path $check $kind [format %.2f $slack] $route $start $end
}

# A partition alone meets the rest of the chip at its ports. In the flat
# top, each pin of a partition instance is a boundary, and a path crosses it
# when it passes a load on the far side: inside for an input, outside (or at
# a top port) for an output.
set hierarchical [llength [get_cells -quiet u_port*]]
if {$hierarchical} {
    set timing_inner_level top
} else {
    set timing_inner_level partition
}

proc timing_far_side {boundary} {
    set instance [lindex [split [get_full_name $boundary] /] 0]
    set inward   [expr {[get_property $boundary direction] eq "input"}]
    set found {}
    set pins [$boundary connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_top_level_port]} {
            if {!$inward && [get_property $pin direction] eq "output"} {
                lappend found $pin
            }
        } elseif {[$pin is_leaf] && [get_property $pin direction] eq "input"
                  && [string match $instance/* [get_full_name $pin]] == $inward} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

set boundary_pins {}
if {$hierarchical} {
    foreach boundary [get_pins u_port*/*] {
        lappend boundary_pins {*}[timing_far_side $boundary]
    }
    if {![llength $boundary_pins]} {
        error "no load lies across a partition pin"
    }
    timing_result boundary [llength [get_pins u_port*/*]] [llength $boundary_pins]
}

# --------------------------------------------------------------------------
# Slack by check
# --------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
    set worst_slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total_slack [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    set violations  [sta::endpoint_violation_count $side]
    if {abs($worst_slack) > 1e15} {
        error "no $check check is timed"
    }
    timing_result slack $check [format %.2f $worst_slack] [format %.2f $total_slack] $violations

    # Worst endpoints by route
    set paths [timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
    set routes {}
    foreach path $paths {
        lassign $path slack start end class
        if {[dict exists $routes $class]} {
            lassign [dict get $routes $class] least count
            dict set routes $class [list [expr {min($least, $slack)}] [incr count]]
        } else {
            dict set routes $class [list $slack 1]
        }
    }
    dict for {class figures} $routes {
        lassign $figures least count
        timing_result route $check $class [format %.2f $least] $count
    }
    timing_path_line $check worst [timing_worst $paths]

    # Worst path across the boundary. In the top it passes the far-side pin
    # with the least slack. On T13 that pin (scan_out[3], a top port) gave no
    # path to a single query, so the pins are tried in order of slack.
    set crossing {}
    if {$hierarchical} {
        set ranked {}
        foreach pin $boundary_pins {
            lappend ranked [list [get_property $pin slack_$side] $pin]
        }
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 49] {
            set pin [lindex $entry 1]
            if {[$pin is_top_level_port]} {
                set query [list -to [get_ports [get_full_name $pin]]]
            } else {
                set query [list -through $pin]
            }
            set crossing [timing_paths -path_delay $side {*}$query -group_path_count 1 -endpoint_path_count 1]
            if {[llength $crossing]} {
                set queries [list $query]
                break
            }
        }
    } else {
        set queries [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
        foreach query $queries {
            lappend crossing {*}[timing_paths -path_delay $side {*}$query -group_path_count 1 -endpoint_path_count 1]
        }
    }
    set worst_crossing [timing_worst $crossing]
    if {$worst_crossing eq ""} {
        error "no $check path crosses the boundary"
    }
    timing_path_line $check crossing $worst_crossing

    # Ten worst paths, and the worst boundary paths, in full
    set fields {-format full_clock_expanded -fields {cap slew input_pin} -digits 1}
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$fields \
        > [file join $timing_out ${check}_paths.rpt]
    set report [file join $timing_out ${check}_crossing.rpt]
    close [open $report w]
    foreach query $queries {
        report_checks -path_delay $side {*}$query -group_path_count 1 -endpoint_path_count 1 {*}$fields >> $report
    }
    timing_result seconds $check [timing_seconds]
}

timing_result done [timing_seconds]
