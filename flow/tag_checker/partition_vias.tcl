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
