# ==========================================================================
# placed_faults.tcl
# Placed partition with one fault per floorplan rule
# ==========================================================================

# Reads the placed database FAULT_SOURCE_DB and writes FAULT_DB with the
# faults below. flow/check_placed.tcl must report each of them.
read_db $::env(FAULT_SOURCE_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Orientation: the first west macro turned so that its pins face the edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [[$block getCoreArea] xMin]} {
        set location [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] turned to R0"
        break
    }
}

# Keep-out: a flop moved next to that macro
set macro_box [$inst getBBox]
foreach cell [$block getInsts] {
    if {[string match SDF* [[$cell getMaster] getName]]} {
        $cell setLocation [expr {[$macro_box xMax] + [ord::microns_to_dbu 0.27]}] [$macro_box yMin]
        puts "fault: [$cell getName] moved into the keep-out"
        break
    }
}

# Scan: that flop put back to its plain master
set plain [$db findMaster [regsub {^SDFH(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$cell getMaster] getName] {DFFHQN\1}]]
set nets {}
foreach pin {CLK D QN} {
    dict set nets $pin [[$cell findITerm $pin] getNet]
}
set name [$cell getName]
set x [[$cell getBBox] xMin]
set y [[$cell getBBox] yMin]
odb::dbInst_destroy $cell
set flop [odb::dbInst_create $block $plain $name]
dict for {pin net} $nets {
    if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
    }
}
$flop setLocation $x $y
$flop setPlacementStatus PLACED
puts "fault: $name swapped back to [$plain getName]"

# Pins: a stream pin moved to the north edge, and a tag pin onto a reserved
# M6 track
set pin [lindex [[$block findBTerm {s_axis_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set xl [$box xMin]
set xh [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $xl [expr {[[$block getDieArea] yMax] - $height}] $xh [[$block getDieArea] yMax]
puts "fault: s_axis_tdata\[0\] moved to the north edge"

set m6 [$tech findLayer M6]
set half [expr {[$m6 getWidth] / 2}]
set track [lindex [[$block findTrackGrid $m6] getGridY] 400]
set pin [lindex [[$block findBTerm {trsp_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin $m6 [[$block getDieArea] xMin] [expr {$track - $half}] \
    [expr {[[$block getDieArea] xMin] + [ord::microns_to_dbu 0.2]}] [expr {$track + $half}]
puts "fault: trsp_data\[0\] moved onto reserved M6 track 400"

write_db $::env(FAULT_DB)
