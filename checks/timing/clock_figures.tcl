# ==========================================================================
# clock_figures.tcl
# Clock arrival at every register and macro clock pin
# ==========================================================================

# Runs after flat_design.tcl. Arrivals are in ps from the clock's edge at
# its source, with the SDC's derates, late and early.

# Flops and macros. OpenSTA counts a macro as a register only where it has
# a clock-to-output arc, so the macros' other clock pins are added here.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_sinks {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name=~fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property [sta::Pin_liberty_port $pin] is_clock]} {
            dict set sinks [get_full_name $pin] $pin
            dict set macro_sinks [get_full_name $pin] 1
        }
    }
}
if {![dict size $sinks]} {
    error "no register clock pin found"
}

# Active edge of a clock pin, from its launch arc or its timing checks
proc timing_active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" setup hold}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

# Partition instance of a pin in the flat top, else the level itself
proc timing_level_of {name} {
    if {[regexp {^(u_port\d+)/} $name -> instance]} {
        return $instance
    }
    return $::timing_inner_level
}

if {[llength [get_cells -quiet u_port*]]} {
    set timing_inner_level top
} else {
    set timing_inner_level partition
}

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

set unclocked {}
set ideal {}
set arrivals {}
dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set edge   [timing_active_edge $vertex]
    set clocks [get_property $pin clocks]
    if {$edge eq "" || [llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} {
        error "$name is reached by the clocks [lmap clock $clocks {get_name $clock}]"
    }
    set clock [get_name [lindex $clocks 0]]
    set late  [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
    if {$late eq "NULL" || $early eq "NULL"} {
        lappend unclocked $name
        continue
    }
    if {![string match "*(clock prop)*" [$late tag]]} {
        lappend ideal $name
        continue
    }
    set edge_time [[sta::find_clock $clock] time $edge]
    dict lappend arrivals $clock [list $name \
        [expr {([$late arrival] - $edge_time) * 1e12}] [expr {([$early arrival] - $edge_time) * 1e12}]]
}

timing_result sinks [dict size $sinks] [dict size $macro_sinks] [llength $unclocked] [llength $ideal] \
    [lrange $unclocked 0 9] [lrange $ideal 0 9]

# --------------------------------------------------------------------------
# Spread by clock and level
# --------------------------------------------------------------------------

# For each group: count, latest late arrival and its pin, earliest late
# arrival and its pin, earliest early arrival.
proc timing_spread {clock group rows} {
    set rows [lsort -real -index 1 $rows]
    lassign [lindex $rows end] latest_pin latest
    lassign [lindex $rows 0] earliest_pin earliest
    set early [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
    timing_result arrival $clock $group [llength $rows] [format %.2f $latest] $latest_pin \
        [format %.2f $earliest] $earliest_pin [format %.2f $early]
}

dict for {clock rows} $arrivals {
    timing_spread $clock all $rows
    set levels {}
    foreach row $rows {
        set level [timing_level_of [lindex $row 0]]
        dict lappend levels $level $row
        if {[string match u_port* $level]} {
            dict lappend levels partition $row
        }
        if {[dict exists $macro_sinks [lindex $row 0]]} {
            dict lappend levels macro $row
        }
    }
    foreach level [lsort [dict keys $levels]] {
        timing_spread $clock $level [dict get $levels $level]
    }
}

timing_result done [timing_seconds]
