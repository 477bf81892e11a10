# ==========================================================================
# leaf_split_trial.tcl
# Trial: a buffer of their own for a clock leaf's distant sinks
# ==========================================================================

# Not a flow stage. Read on a tree database (4_cts.odb), each group of
# register and clock-gate pins farther than LEAF_REACH um from its leaf
# driver, in groups at most LEAF_GROUP um wide along x, gets a BUFx4f near
# them, fed from the leaf driver's input net. Clock-pin slew, the worst
# slacks and three named pins are printed before and after (placement
# parasitics, SS). Nothing is written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(LEAF_REACH) * $dbu}]
set group [expr {$::env(LEAF_GROUP) * $dbu}]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

proc report_state {label} {
    estimate_parasitics -placement
    set n 0; set worst 0; set arr {}
    foreach pin [get_pins -hierarchical */CLK] {
        set s [get_property $pin slew_max]
        if {$s eq ""} continue
        if {$s > 60} { incr n }
        if {$s > $worst} { set worst $s }
    }
    puts "SPLIT $label: clock pins over 60 ps slew (SS) $n, worst [format %.1f $worst] ps, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    foreach p {partition_rst_n[7]$_DFF_P_/CLK partition_rst_n[3]$_DFF_P_/CLK u_register_file.stage[7].u_command_gate.u_icg/CLK} {
        puts "SPLIT $label: $p slew [format %.1f [get_property [get_pins $p] slew_max]] arrival [format %.1f [get_property [get_pins $p] arrival_max_rise]]"
    }
}
report_state before

set count 0
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    set dinst [$driver getInst]
    if {![string match BUF* [[$dinst getMaster] getName]]} continue
    set input [[$dinst findITerm A] getNet]
    if {$input eq "NULL"} continue
    lassign [$dinst getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set m [[$iterm getInst] getMaster]
        if {[$m getType] ne "CORE"} continue
        if {[string match BUF* [$m getName]] || [string match CKINV* [$m getName]] || [string match INV* [$m getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} { lappend far [list $iterm $x $y] }
    }
    if {[llength $far] == 0} continue
    incr nets
    # groups along x, each at most LEAF_GROUP wide
    set far [lsort -integer -index 1 $far]
    set groups {}
    set current {}
    set start ""
    foreach f $far {
        if {$start eq "" || [lindex $f 1] - $start > $group} {
            if {[llength $current]} { lappend groups $current }
            set current {}
            set start [lindex $f 1]
        }
        lappend current $f
    }
    if {[llength $current]} { lappend groups $current }
    foreach g $groups {
        set sx 0; set sy 0
        foreach f $g { set sx [expr {$sx + [lindex $f 1]}]; set sy [expr {$sy + [lindex $f 2]}] }
        set cx [expr {$sx / [llength $g]}]; set cy [expr {$sy / [llength $g]}]
        set name leaf_split_$count
        set buf [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        [$buf findITerm A] connect $input
        [$buf findITerm Y] connect $out
        foreach f $g { [lindex $f 0] disconnect; [lindex $f 0] connect $out }
        $buf setLocation $cx $cy
        $buf setPlacementStatus PLACED
        incr count
    }
}
global_connect
detailed_placement
puts "SPLIT: $count buffers on $nets leaf nets"
report_state after
