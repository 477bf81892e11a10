# ==========================================================================
# eco.tcl
# Timing repair on the routed database
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
source [file join $::env(COMMON_FLOW_DIR) padding.tcl]
source [file join $::env(COMMON_FLOW_DIR) port_buffers.tcl]

# Extracted parasitics of the routed wires. The extractor alone annotates
# nothing in the timer: its SPEF is read back, once for each corner. Nets
# that the ECO adds carry their pins' load only until the end of the stage.
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    report_parasitic_annotation
}
eco_extract

# One path comes back for each path group (the top has two clocks), so the
# worst is the least of them. No path at all is an error, never a pass.
proc eco_worst {corner delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "ECO: no $delay path at the $corner corner"
    }
    return $worst
}
proc eco_report {label} {
    foreach corner {slow fast} {
        puts [format "ECO: %s, %s corner: setup slack %.1f ps, hold slack %.1f ps" $label $corner \
                  [eco_worst $corner max] [eco_worst $corner min]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout
}
eco_report routed

set block [ord::get_db_block]

# A cell's footprint is its master's name without the threshold suffix
# (_L, _R, _SL): ASAP7's flavours of one cell share their layout and pins.
proc eco_footprint {master} {
    return [regsub {_(L|R|SL)$} $master {}]
}

# The next slower flavour of a cell (SL to L, L to R), or "" for RVT, for
# which the repair has none.
proc eco_slower {master} {
    if {[regsub {_SL$} $master {_L} slower]} {
        return $slower
    }
    if {[regsub {_L$} $master {_R} slower]} {
        return $slower
    }
    return ""
}

# Worst hold and setup slack of the paths through a pin over both corners,
# in ps
proc eco_pin_slack {pin delay} {
    set worst ""
    foreach corner {slow fast} {
        set paths [find_timing_paths -through $pin -path_delay $delay -scenes $corner -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Hold misses that the stages before routing left. Each cell on the worst
# hold path to a missing endpoint goes one threshold slower, as long as the
# endpoint's hold slack rises, no setup path through the cell falls below
# the setup margin and no pin goes over its slew limit; otherwise the swap
# is undone. A swap only adds delay, so no other hold path gets worse. The
# endpoint is left once it meets ECO_HOLD_TARGET (ps) or its path has no
# cell left to slow; hold buffers are RVT already.
# The target is 3 ps unless ECO_HOLD_TARGET says otherwise: on P24 this
# stage's hold slack at the fast corner equalled sign-off's to 0.1 ps.
proc eco_hold_swaps {} {
    set target 3
    if {[info exists ::env(ECO_HOLD_TARGET)]} {
        set target $::env(ECO_HOLD_TARGET)
    }
    set setup_margin $::env(SETUP_SLACK_MARGIN)
    # Path ends die at the next timing query, so the names are taken first,
    # the worst first. At most ECO_HOLD_ENDPOINTS of them are taken (200
    # unless set), which bounds the stage's time: on T17's routed top, with
    # no bound and every endpoint under the target, the stage had not ended
    # after 22 minutes.
    set limit 200
    if {[info exists ::env(ECO_HOLD_ENDPOINTS)]} {
        set limit $::env(ECO_HOLD_ENDPOINTS)
    }
    set endpoints [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 5000 \
                          -endpoint_path_count 1 -slack_max $target] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
                dict set endpoints $name $slack
            }
        }
    }
    set ranked [lsort -real -index 1 [lmap {name slack} $endpoints {list $name $slack}]]
    set taken [lrange $ranked 0 [expr {$limit - 1}]]
    set swapped 0
    set undone 0
    set met 0
    set start [clock seconds]
    set done 0
    foreach entry $taken {
        set endpoint [lindex $entry 0]
        incr done
        if {$done % 50 == 0} {
            puts "ECO: hold swaps, $done of [llength $taken] endpoints after [expr {[clock seconds] - $start}] s"
        }
        set end_pin [get_pins -quiet $endpoint]
        if {[llength $end_pin] != 1} {
            puts "ECO: hold at $endpoint left, not a cell pin"
            continue
        }
        set end_inst [get_full_name [get_cells -of_objects $end_pin]]
        # The data path's cells, from the endpoint back, without the
        # launching and the capturing cell
        set path [lindex [find_timing_paths -to $end_pin -path_delay min -group_path_count 1 \
                              -sort_by_slack] 0]
        set cells {}
        set launch ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                set launch port
                continue
            }
            set inst [get_full_name [get_cells -of_objects $pin]]
            if {$launch eq ""} {
                set launch $inst
                continue
            }
            if {$inst ne $launch && $inst ne $end_inst && [lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
            }
        }
        # Only cells with a slower flavour are tried; on the top most paths
        # hold only RVT hold buffers.
        set candidates {}
        foreach inst [lreverse $cells] {
            set slower [eco_slower [get_property [get_cells $inst] ref_name]]
            if {$slower ne "" && [llength [get_lib_cells -quiet */$slower]] > 0} {
                lappend candidates $inst
            }
        }
        if {[llength $candidates] == 0} {
            continue
        }
        foreach inst $candidates {
            set slack [eco_pin_slack $end_pin min]
            if {$slack >= $target} {
                break
            }
            set cell [get_cells $inst]
            set master [get_property $cell ref_name]
            set slower [eco_slower $master]
            set slew_count [sta::max_slew_violation_count]
            replace_cell $cell $slower
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set setup [eco_pin_slack [lindex $output 0] max]
            if {$setup eq ""} {
                # no setup path through the cell
                set setup $setup_margin
            }
            if {[eco_pin_slack $end_pin min] <= $slack || $setup < $setup_margin ||
                [sta::max_slew_violation_count] > $slew_count} {
                replace_cell $cell $master
                incr undone
            } else {
                incr swapped
            }
        }
        if {[eco_pin_slack $end_pin min] >= $target} {
            incr met
        }
    }
    puts "ECO: [dict size $endpoints] endpoints under the hold target of $target ps, the worst [llength $taken]\
          taken: $met meet it after $swapped slower swaps ($undone undone), in [expr {[clock seconds] - $start}] s"
}

# By default the stage only swaps threshold voltages, which keeps every
# cell's footprint and pins and so the routing as it is: faster cells for
# setup, then slower ones on the paths of the hold misses left
# (eco_hold_swaps); slew and port buffers are left to the stages before
# routing. ECO_ROUTING = 1 adds
# buffers and resized cells and routes again only the nets whose pins
# changed (see below). That route does not complete on the partition yet:
# with every other net's guides cleared, the detailed router stops ten
# minutes in with DRT-1231 (a pin without an access point) on a retire
# buffer register whose net was not touched, even when a single net is
# routed again and with -no_pin_access (P21's routed database); without the
# guides cleared, its first pass reaches 708,333 violations, as on P10.
set swaps_path [file join $::env(RESULTS_DIR) 5_4_eco_swaps.txt]
close [open $swaps_path w]
if {![info exists ::env(ECO_ROUTING)] || !$::env(ECO_ROUTING)} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # The swaps are chosen here and made on the database by eco_swaps.py,
    # outside this session. Here the global router must follow every master
    # swap, and without its grid a swap crashes the tool
    # (grt::GlobalRouter::addDirtyNet); with its grid, each net that a swap
    # touches loses its wires (829 nets on P10, which sign-off's LVS found
    # open). The odb module alone swaps a master and keeps the wires.
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_size_down -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    eco_report "after the setup swaps"
    eco_hold_swaps
    set swaps [open $swaps_path w]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            error "ECO: $name was added, though the stage only swaps threshold voltages"
        }
        set before [dict get $masters $name]
        set after [[$inst getMaster] getName]
        if {$before ne $after} {
            # ASAP7 names a cell's threshold in its suffix (_L, _R, _SL).
            if {[eco_footprint $before] ne [eco_footprint $after]} {
                error "ECO: $name changed from $before to $after, not only its threshold voltage"
            }
            puts $swaps "$name $before $after"
            incr swapped
        }
    }
    close $swaps
    if {[dict size $masters] != [llength [$block getInsts]]} {
        error "ECO: the cell count changed, though the stage only swaps threshold voltages"
    }
    puts "ECO: $swapped cells to swap to another threshold voltage, no cell added"
    eco_report "after the threshold swaps"
    exit
}

# Fill is taken out first, so that the counts below hold logic cells only.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Ports stitched into the scan chains after the flow buffered its ports
set port_buffers [port_buffers_insert [list clk]]
puts "ECO: $port_buffers port buffers added"

# Slew and capacitance first, then setup and hold
repair_design_helper
repair_timing_helper

# Hold repair leaves some endpoints behind (RSZ-0064), mostly flops at input
# ports whose clock arrives after the mean. Each left gets delay buffers on
# its own pin, one at a time, until it meets the margin at both corners or
# the setup margin would go.
set delay_cell BUFx2_ASAP7_75t_R
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set delay_count 0
for {set round 0} {$round < 6} {incr round} {
    # Path ends die at the next timing query, so names are taken first.
    set pins {}
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 \
                       -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.01}]]
        foreach path $paths {
            set name [get_full_name [get_property $path endpoint]]
            if {[lsearch -exact $pins $name] < 0} {
                lappend pins $name
            }
        }
    }
    if {[llength $pins] == 0} {
        break
    }
    set changed 0
    foreach name $pins {
        if {[catch {get_pins $name} pin] || [llength $pin] != 1} {
            puts "ECO: hold at $name left, not a cell pin"
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $setup_margin + 30} {
            puts "ECO: hold at $name left, setup slack [format %.1f $setup] ps"
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell $delay_cell -net $net -load_pins [list $name] \
            -buffer_name eco_hold_${delay_count} -net_name eco_hold_net_${delay_count}
        incr delay_count
        incr changed
    }
    if {$changed == 0} {
        break
    }
}
puts "ECO: $delay_count hold delay cells added at remaining endpoints"

# Cells that existed before the repair stay where they are, unless the
# repair gave them another footprint.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [eco_footprint [dict get $before $name]] eq [eco_footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins were added, resized or moved lose their wires and are
# routed again. A threshold swap keeps the cell's layout and pins, so its
# nets keep their wires.
set touched {}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        set old_master [dict get $before $name]
        set new_master [[$inst getMaster] getName]
        if {$old_master eq $new_master} {
            continue
        }
        if {[eco_footprint $old_master] eq [eco_footprint $new_master]} {
            incr swapped
            continue
        }
        incr resized
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $added cells added, $resized resized, $swapped swapped to another threshold voltage, $removed removed"

# The routed partition is crowded, so the incremental global route may end
# with overflow; the detailed router resolves it, and its violations are
# counted below.
global_route -end_incremental -allow_congestion

# The detailed router routes every net that has guides, over the wires that
# are already there: on P21 its first pass reached 708,333 violations. So
# only the nets without wires keep their guides, the touched ones and any
# that the incremental global route took up, and every other net keeps its
# wires as they are (on the platform's gcd design, 43 such nets then routed
# to zero violations in 51 s, with no net left open; on P21 see above).
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr rerouted
    } else {
        $net clearGuides
    }
}
puts "ECO: $rerouted nets to route again ([dict size $touched] touched by the repair)"

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO: $violations router violations after the ECO"
if {$violations > 0} {
    error "ECO: the detailed route ends with $violations violations"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack as the next stages see it, from a fresh extraction
eco_extract
eco_report "after the ECO"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
