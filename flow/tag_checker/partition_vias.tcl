# ==========================================================================
# partition_vias.tcl
# Single V6 vias from M7 straps to partition pins
# ==========================================================================

# pdngen builds no via where a minimum-width M7 strap crosses a minimum-width
# M6 pin, because the via's enclosure reaches past the crossing and the pin
# cannot be widened (PDN-0110). The kit's VIA67 stays inside both wires, so it
# is placed here at every such crossing on the same net.

# A pin shape in die coordinates, for the orientations that the row uses
proc pin_box {bbox orient shape} {
    set width  [expr {[$bbox xMax] - [$bbox xMin]}]
    set height [expr {[$bbox yMax] - [$bbox yMin]}]
    set x0 [$shape xMin]
    set x1 [$shape xMax]
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    switch $orient {
        R0   { }
        MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        R180 {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default { utl::error FLW 911 "Partition orientation $orient is not handled" }
    }
    return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
                 [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m6    [$tech findLayer M6]
set m7    [$tech findLayer M7]
set via   [$tech findVia VIA67]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set swire [odb::dbSWire_create $net ROUTED]

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "stream_checker"} continue
        set bbox   [$inst getBBox]
        set orient [$inst getOrient]
        set placed 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne $m6} continue
                    lassign [pin_box $bbox $orient $shape] pin_x0 pin_y0 pin_x1 pin_y1
                    set y [expr {($pin_y0 + $pin_y1) / 2}]
                    foreach strap $straps {
                        lassign $strap x0 x1 y0 y1
                        if {$x1 < $pin_x0} continue
                        if {$x0 > $pin_x1} break
                        if {$y < $y0 || $y > $y1} continue
                        odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] $y STRIPE
                        incr placed
                    }
                }
            }
        }
        utl::info FLW 910 "[$inst getName] $net_name: $placed M6-M7 vias"
    }
}

# --------------------------------------------------------------------------
# Clearance of the M6 straps from the partitions
# --------------------------------------------------------------------------

# pdngen ends the channels' M6 straps (0.16 um wide) 0.065 um from a
# partition's edge. A wire that wide needs 0.072 um of space, to the
# partition's obstruction and to its reserved M6 tracks, which run to its
# edge: T15's rule report counted 224 such ends. Each end within 0.080 um of
# a partition is cut back to 0.080 um; a strap whose cut would leave a
# via behind stops the flow.
set clearance [ord::microns_to_dbu 0.080]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "stream_checker"} {
        set bbox [$inst getBBox]
        lappend partitions [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
}
set trimmed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    foreach swire [$net getSWires] {
        set boxes [$swire getWires]
        foreach box $boxes {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            set new_x0 $x0
            set new_x1 $x1
            foreach partition $partitions {
                lassign $partition px0 py0 px1 py1
                if {$y1 <= $py0 || $y0 >= $py1} continue
                if {$x1 <= $px0 && $px0 - $x1 < $clearance} {
                    set new_x1 [expr {min($new_x1, $px0 - $clearance)}]
                }
                if {$x0 >= $px1 && $x0 - $px1 < $clearance} {
                    set new_x0 [expr {max($new_x0, $px1 + $clearance)}]
                }
            }
            if {$new_x0 == $x0 && $new_x1 == $x1} continue
            foreach via_centre $vias {
                lassign $via_centre vx vy
                if {$vy >= $y0 && $vy <= $y1 && (($vx >= $new_x1 && $vx <= $x1) || ($vx >= $x0 && $vx <= $new_x0))} {
                    utl::error FLW 914 "$net_name M6 strap at ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}]) has a via where it would be cut"
                }
            }
            odb::dbSBox_create $swire $m6 $new_x0 $y0 $new_x1 $y1 [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr trimmed
        }
    }
}
utl::info FLW 915 "$trimmed M6 strap ends cut back to [expr {$clearance / 1000.0}] um from the partitions"

# Where an M7 strap runs 0.065 um beside a partition (at the east edge of
# u_port5), its VIA67s to the cut M6 straps keep an M6 enclosure 0.054 um
# wide there, which the cut above does not move: T16's rule report counted
# 112 exceptions at them (37 to the reserved tracks, 75 to the obstruction).
# Each via with an M6 shape within 0.080 um of a partition is removed; the
# strap keeps its vias to M8, and the M6 straps their other M7 straps.
set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set box_via [$box getTechVia]
            if {$box_via eq "NULL"} {
                set box_via [$box getBlockVia]
            }
            if {[$box_via getBottomLayer] ne $m6 && [$box_via getTopLayer] ne $m6} continue
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            foreach partition $partitions {
                lassign $partition px0 py0 px1 py1
                if {$y1 <= $py0 || $y0 >= $py1} continue
                if {($x0 >= $px1 && $x0 - $px1 < $clearance) || ($x1 <= $px0 && $px0 - $x1 < $clearance)} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
utl::info FLW 916 "$removed power vias with an M6 shape within [expr {$clearance / 1000.0}] um of a partition removed"
