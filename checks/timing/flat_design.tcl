# ==========================================================================
# flat_design.tcl
# Loads one level flat for one mode and corner
# ==========================================================================

# Set by the session file: timing_liberty, timing_netlists, timing_top,
# timing_spefs (instance and file, the top's with no instance), timing_sdc,
# timing_mode and timing_out.

set timing_start [clock milliseconds]

proc timing_seconds {} {
    return [format %.1f [expr {([clock milliseconds] - $::timing_start) / 1000.0}]]
}

set timing_results [open [file join $timing_out results.txt] w]

proc timing_result {args} {
    puts $::timing_results [join $args \t]
    flush $::timing_results
}

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------

# The kit's Liberty comes first, so that the session's units are ps and fF.
foreach library $timing_liberty {
    read_liberty $library
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
    error "the first Liberty read does not set ps as the time unit"
}

foreach netlist $timing_netlists {
    read_verilog $netlist
}
link_design $timing_top

# A cell that no Liberty defines is linked as an empty box, which would
# leave its paths out without a word.
set leaves [get_cells -hierarchical -filter is_hierarchical==0 *]
set unknown {}
foreach cell $leaves {
    if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend unknown "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $unknown]} {
    error "[llength $unknown] cells have no Liberty, first [lrange $unknown 0 4]"
}
timing_result cells [llength $leaves]
timing_result seconds link [timing_seconds]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The top's SPEF is read first. A net that crosses into a partition is then
# joined with the partition's part of it at the pin; read the other way
# round, the top's network replaces the partition's.
foreach entry $timing_spefs {
    lassign $entry instance spef
    if {$instance eq ""} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver without parasitics counts only when its net has a load.
set unannotated {}
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) unannotated drivers} $line]} {
        set section whole
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
        set section partial
    } elseif {$section eq "whole" && [string trim $line] ne ""} {
        set name [string trim $line]
        if {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "report_parasitic_annotation names '$name', which is no pin or port"
        }
        if {$net ne "" && $net ne "NULL"
            && [llength [get_pins -quiet -of_objects $net -filter direction==input]] > 0} {
            lappend unannotated $name
        }
    }
}
timing_result annotation [llength $unannotated] $partial [lrange $unannotated 0 9]
timing_result seconds parasitics [timing_seconds]

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The macros inside the partitions have a typical view only. The partition's
# SDC derates them by 10%, but the top's SDC cannot name them, so the flat
# session sets the same derates at both levels, ahead of the SDC's own.
foreach macro {fakeram7_128x64 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late  -cell_delay 1.10 $cells
    }
}

# The SDC times the built tree with SIGNOFF_MODE set, as sign-off reads it.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $timing_mode
read_sdc $timing_sdc

set unpropagated {}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        lappend unpropagated [get_name $clock]
    }
}
if {[llength $unpropagated]} {
    error "clocks [join $unpropagated {, }] are ideal after the SDC"
}

sta::worst_slack_cmd max
timing_result seconds constraints [timing_seconds]
