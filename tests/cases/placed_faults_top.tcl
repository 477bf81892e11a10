# ==========================================================================
# placed_faults_top.tcl
# Placed top level with one fault per floorplan rule
# ==========================================================================

# Reads the placed database FAULT_SOURCE_DB and writes FAULT_DB with the
# faults below. flow/check_placed.tcl must report each of them under the
# rule named in its "fault" line. The settings rule is shown failing on the
# unchanged database by giving the check TOP_CHANNEL_WIDTH=14 on the make
# command line.
read_db $::env(FAULT_SOURCE_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

proc move_macro {name x y {orient ""}} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus PLACED
    if {$orient ne ""} {
        $inst setOrient $orient
    }
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    return $inst
}

proc origin {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Moves the first shape of a pin to a new box on the given layer
proc move_pin {name layer xl yl xh yh} {
    set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    odb::dbBox_destroy [lindex [$pin getBoxes] 0]
    odb::dbBox_create $pin $layer $xl $yl $xh $yh
}

# --------------------------------------------------------------------------
# Partition row
# --------------------------------------------------------------------------

# Row and band: u_port3 raised by four rows
lassign [origin u_port3] x y
move_macro u_port3 $x [expr {$y + [ord::microns_to_dbu 1.08]}]
puts "fault (row, band): u_port3 raised by 1.08 um"

# Channels and end regions: u_port0 moved 32.4 um west
lassign [origin u_port0] x y
move_macro u_port0 [expr {$x - [ord::microns_to_dbu 32.4]}] $y
puts "fault (row, channels): u_port0 moved 32.4 um west"

# Port order: u_port5 and u_port6 exchanged
lassign [origin u_port5] x5 y5
lassign [origin u_port6] x6 y6
move_macro u_port5 $x6 $y6
move_macro u_port6 $x5 $y5
puts "fault (row): u_port5 and u_port6 exchanged"

# Orientation: u_port4 mirrored in place
lassign [origin u_port4] x y
set inst [move_macro u_port4 $x $y MX]
move_macro u_port4 [expr {2 * $x - [[$inst getBBox] xMin]}] [expr {2 * $y - [[$inst getBBox] yMin]}]
puts "fault (orientation): u_port4 turned to MX"

# --------------------------------------------------------------------------
# Pins and layers
# --------------------------------------------------------------------------

# Edge: a stream pin moved to the north edge
set box [lindex [[lindex [[$block findBTerm {s1_axis_tdata[0]}] getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set xl [$box xMin]
set xh [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
move_pin {s1_axis_tdata[0]} $layer $xl [expr {[$die yMax] - $height}] $xh [$die yMax]
puts "fault (pins): s1_axis_tdata\[0\] moved to the north edge"

# Reserved track: an M7 stream pin moved onto the nearest reserved M7 track
source [file join [file dirname [file normalize [info script]]] .. .. flow common tracks.tcl]
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set box [lindex [[lindex [[$block findBTerm {m0_axis_tdata[0]}] getBPins] 0] getBoxes] 0]
set centre [expr {([$box xMin] + [$box xMax]) / 2}]
foreach track [reserved_track_positions M7] {
    if {$track >= $centre} {
        break
    }
}
move_pin {m0_axis_tdata[0]} $m7 [expr {$track - $half}] [$box yMin] [expr {$track + $half}] [$box yMax]
puts "fault (pins): m0_axis_tdata\[0\] moved onto the reserved M7 track at [ord::dbu_to_microns $track] um"

# Signal layer: scan_en lifted from M6 to M8, which only the supply may use
set box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set m8 [$tech findLayer M8]
set half [expr {[$m8 getWidth] / 2}]
set centre [expr {([$box yMin] + [$box yMax]) / 2}]
move_pin scan_en $m8 [$box xMin] [expr {$centre - $half}] [$box xMax] [expr {$centre + $half}]
puts "fault (pins, layers): scan_en lifted to M8"

# Supply layer: a VDD wire on Pad, above the M8 and M9 grid
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer Pad] [ord::microns_to_dbu 10] [ord::microns_to_dbu 220] \
    [ord::microns_to_dbu 30] [ord::microns_to_dbu 222] STRIPE
puts "fault (layers): VDD wire on Pad"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# A plain flop in a reset synchronizer without an asynchronous reset is not
# exempt: its third stage put back to its plain master.
set cell [$block findInst {u_core_reset_sync.assert_stage$_DFF_P_}]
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
puts "fault (scan): $name swapped back to [$plain getName]"

# Asynchronous flops added inside and outside a synchronizer. The first
# raises the exempt count to five, the second is no scan flop.
set async [$db findMaster DFFASRHQNx1_ASAP7_75t_L]
set anchor [[$block findInst {u_apb_reset_sync.release_sync$_DFF_PN0_}] getBBox]
foreach name {u_apb_reset_sync.extra_stage u_fault_log.extra_stage} {
    set flop [odb::dbInst_create $block $async $name]
    $flop setLocation [$anchor xMin] [$anchor yMin]
    $flop setPlacementStatus PLACED
    puts "fault (scan): $name added as [$async getName]"
}

write_db $::env(FAULT_DB)
