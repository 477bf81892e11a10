# ==========================================================================
# strap_end_vias.tcl
# Metal ECO on a routed partition: remove each VIA56 whose M5 box leaves its
# M5 strap
# ==========================================================================
#
# The grid of P26 drew two VIA56 cuts at every crossing of an M6 supply wire
# with an M5 strap, also at the north ends of the macro straps, where the
# via's M5 box (54 nm tall) reaches 11 nm past the strap. The merged M5 shape
# then bends, against the kit's M5.AUX.3. supply_pins.tcl draws no such via
# since commit 634076b; this script takes them out of a database laid out
# before it. The strap keeps its other vias, and each strap must keep at
# least one.
#
# Environment: ECO_DB_IN, ECO_DB_OUT, ECO_REPORT (a text file of the vias
# removed).

foreach name {ECO_DB_IN ECO_DB_OUT ECO_REPORT} {
    if {![info exists ::env($name)]} {
        error "strap_end_vias: $name is not set"
    }
}

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set via56 [$tech findVia VIA56]
if {$via56 eq "NULL"} {
    error "strap_end_vias: no VIA56 in the technology"
}

# The via's M5 box, relative to its origin
set via_box {}
foreach box [$via56 getBoxes] {
    if {[[$box getTechLayer] getName] eq "M5"} {
        set via_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$via_box eq ""} {
    error "strap_end_vias: VIA56 has no M5 box"
}
lassign $via_box vx0 vy0 vx1 vy1

set report  [open $::env(ECO_REPORT) w]
set removed 0
set kept    0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "strap_end_vias: no net $net_name"
    }
    set straps {}
    set vias   {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getTechVia] eq $via56} {
                    lappend vias $box
                }
            } elseif {[[$box getTechLayer] getName] eq "M5"} {
                lappend straps $box
            }
        }
    }
    if {[llength $straps] == 0 || [llength $vias] == 0} {
        error "strap_end_vias: $net_name has [llength $straps] M5 straps and [llength $vias] VIA56"
    }

    # Vias left on each strap, by the strap's index
    set left [dict create]
    set doomed {}
    foreach via $vias {
        lassign [$via getViaXY] x y
        set x0 [expr {$x + $vx0}]
        set y0 [expr {$y + $vy0}]
        set x1 [expr {$x + $vx1}]
        set y1 [expr {$y + $vy1}]
        set inside -1
        set touched -1
        foreach strap $straps index [lsearch -all $straps *] {
            if {[$strap xMin] <= $x && [$strap xMax] >= $x && [$strap yMin] <= $y && [$strap yMax] >= $y} {
                set touched $index
            }
            if {[$strap xMin] <= $x0 && [$strap xMax] >= $x1 && [$strap yMin] <= $y0 && [$strap yMax] >= $y1} {
                set inside $index
                break
            }
        }
        if {$inside >= 0} {
            dict incr left $inside
            incr kept
        } elseif {$touched >= 0} {
            lappend doomed [list $via $touched $x $y]
        }
    }
    foreach item $doomed {
        lassign $item via index x y
        set strap [lindex $straps $index]
        if {![dict exists $left $index]} {
            error "strap_end_vias: the $net_name strap at x [$strap xMin] to [$strap xMax], y [$strap yMin] to [$strap yMax] would keep no VIA56"
        }
        puts $report [format "%s %.3f %.3f strap_y %.3f %.3f" $net_name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            [ord::dbu_to_microns [$strap yMin]] [ord::dbu_to_microns [$strap yMax]]]
        odb::dbSBox_destroy $via
        incr removed
    }
}
close $report

write_db $::env(ECO_DB_OUT)
puts "strap_end_vias: removed $removed VIA56 cuts whose M5 box leaves the strap, kept $kept"
