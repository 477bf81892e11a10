# ==========================================================================
# supply_pins.tcl
# M6 supply pins of the partition on free tracks
# ==========================================================================

source [file join $::env(COMMON_FLOW_DIR) tracks.tcl]

# Wires wider than the minimum need 0.072 um to any neighbour, and M6 allows
# no width between 0.032 and 0.16 um, so only minimum-width wires fit between
# two reserved tracks. pdngen builds no via from M5 to such a wire (it reads
# the V5 end-of-line enclosure as a side rule and rejects VIA56), so these
# wires, their VIA56 cuts and the pins are drawn here.
#
# Each pair takes the first and the third free track of a group of four
# (VDD, then VSS) and leaves the middle one for a signal. A pair every fifth
# group gives one every 1.28 um (run IR1 in pdn.tcl).
set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set m6       [$tech findLayer M6]
set half     [expr {[$m6 getWidth] / 2}]
set core     [$block getCoreArea]
set via56    [$tech findVia VIA56]
set tracks   [track_positions M6]

set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                dict lappend straps $net_name $box
            }
        }
    }
}

# The via's M5 box is taller than the M6 wire, so a via is drawn only where
# that box lies inside the strap. At the north end of the macro straps P26's
# vias reached 11 nm past the strap, and the merged M5 shape broke the kit's
# M5.AUX.3 (M5 may not bend), 192 corners in each partition.
set via_low  {}
set via_high {}
foreach box [$via56 getBoxes] {
    if {[[$box getTechLayer] getName] eq "M5"} {
        set via_low  [$box yMin]
        set via_high [$box yMax]
    }
}
if {$via_low eq ""} {
    error "pdn: VIA56 has no M5 box"
}

set pairs 0
set cuts  0
set short 0
for {set index 1} {$index + 2 < [llength $tracks]} {incr index 20} {
    if {[lindex $tracks $index] - $half < [$core yMin] || [lindex $tracks [expr {$index + 2}]] + $half > [$core yMax]} {
        continue
    }
    foreach net_name {VDD VSS} track [list $index [expr {$index + 2}]] {
        if {[track_is_reserved $track]} {
            error "pdn: M6 supply wire on reserved track $track"
        }
        set net   [$block findNet $net_name]
        set y     [lindex $tracks $track]
        set swire [lindex [$net getSWires] 0]
        odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE

        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
            $bterm setSigType [$net getSigType]
            $bterm setIoType INOUT
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m6 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]
        $bpin setPlacementStatus FIRM

        foreach strap [dict get $straps $net_name] {
            if {[$strap yMin] <= $y - $half && [$strap yMax] >= $y + $half &&
                ([$strap yMin] > $y + $via_low || [$strap yMax] < $y + $via_high)} {
                incr short
                continue
            }
            if {[$strap yMin] <= $y + $via_low && [$strap yMax] >= $y + $via_high} {
                # Two cuts 58 nm apart, the 24 nm cut and the 34 nm spacing,
                # both inside the 120 nm strap
                set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
                foreach dx {-29 29} {
                    odb::dbSBox_create $swire $via56 [expr {$x + $dx}] $y STRIPE
                    incr cuts
                }
            }
        }
    }
    incr pairs
}
puts "M6 supply pins: $pairs pairs, $cuts VIA56 cuts to M5, none where $short strap ends are too short for the via"
