# ==========================================================================
# floorplan.tcl
# Macro placement, keep-outs and pins of the partition
# ==========================================================================

source [file join $::env(COMMON_FLOW_DIR) pin_order.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set core    [$block getCoreArea]
set core_xl [microns [$core xMin]]
set core_yl [microns [$core yMin]]
set core_xh [microns [$core xMax]]
set core_yh [microns [$core yMax]]

set halo_x       $::env(MACRO_ROWS_HALO_X)
set halo_y       $::env(MACRO_ROWS_HALO_Y)
set edge_channel $::env(MACRO_EDGE_CHANNEL)

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Instances of one macro master in name order, so that index k is the bank
# or the retire column that holds bits 64k to 64k+63.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# The macros' pins are all on the LEF's left edge, so the west column is
# mirrored (MY) and the east one kept (R0). Both then face the centre.
proc place_column {inst side y} {
    set core [[ord::get_db_block] getCoreArea]
    set width [microns [[$inst getMaster] getWidth]]
    if {$side eq "west"} {
        place_macro -macro_name [$inst getName] -location [list [microns [$core xMin]] $y] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {[microns [$core xMax]] - $width}] $y] \
            -orientation R0
    }
    $inst setPlacementStatus FIRM
}

# Retire buffer: south half, columns 0 and 1 west and 2 and 3 east, each
# pair stacked above the stream channel along the south edge
set retire [macros_of fakeregfile_64x64]
if {[llength $retire] != 4} {
    error "floorplan: expected 4 fakeregfile_64x64, found [llength $retire]"
}
set retire_height [microns [[[lindex $retire 0] getMaster] getHeight]]
set lower_y [expr {$core_yl + $edge_channel}]
set upper_y [expr {$lower_y + $retire_height + 2 * $halo_y}]
place_column [lindex $retire 0] west $lower_y
place_column [lindex $retire 1] west $upper_y
place_column [lindex $retire 2] east $lower_y
place_column [lindex $retire 3] east $upper_y

# Tag banks: north half, banks 0 and 1 west and 2 and 3 east, below the
# channel along the north edge
set banks [macros_of fakeram7_128x64]
if {[llength $banks] != 4} {
    error "floorplan: expected 4 fakeram7_128x64, found [llength $banks]"
}
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set upper_y [expr {$core_yh - $edge_channel - $bank_height}]
set lower_y [expr {$upper_y - $bank_height - 2 * $halo_y}]
place_column [lindex $banks 0] west $upper_y
place_column [lindex $banks 1] west $lower_y
place_column [lindex $banks 2] east $upper_y
place_column [lindex $banks 3] east $lower_y

foreach inst [concat $retire $banks] {
    set box [$inst getBBox]
    puts [format "Macro %-40s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
              [microns [$box xMin]] [microns [$box yMin]]]
}

# --------------------------------------------------------------------------
# Short rows
# --------------------------------------------------------------------------

# The tapcell step cuts rows inside each macro's halo. A row piece left
# narrower than an endcap, a tap and an endcap gets no tap, so it is
# blocked for placement here.
set tap_width   [microns [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]]
set min_segment [expr {3 * $tap_width}]
set blocked_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_yl [microns [$box yMin]]
    set row_yh [microns [$box yMax]]
    set cuts {}
    foreach inst [concat $retire $banks] {
        set macro [$inst getBBox]
        if {[microns [$macro yMax]] + $halo_y > $row_yl && [microns [$macro yMin]] - $halo_y < $row_yh} {
            lappend cuts [list [expr {[microns [$macro xMin]] - $halo_x}] [expr {[microns [$macro xMax]] + $halo_x}]]
        }
    }
    set start [microns [$box xMin]]
    foreach cut [concat [lsort -real -index 0 $cuts] [list [list [microns [$box xMax]] inf]]] {
        lassign $cut cut_xl cut_xh
        set end [expr {min($cut_xl, [microns [$box xMax]])}]
        if {$end > $start && $end - $start < $min_segment} {
            odb::dbBlockage_create $block [ord::microns_to_dbu $start] [$box yMin] \
                [ord::microns_to_dbu $end] [$box yMax]
            incr blocked_rows
        }
        if {$cut_xh ne "inf"} {
            set start [expr {max($start, $cut_xh)}]
        }
    }
}
puts "Placement blockages on $blocked_rows short row pieces"

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set sections [read_pin_order $::env(PIN_ORDER_FILE)]

proc nearest_track {layer_name x} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin count step
    set index [expr {round(([ord::microns_to_dbu $x] - $origin) / double($step))}]
    return [microns [expr {$origin + $index * $step}]]
}

proc pin_length {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [microns [$layer getWidth]]
    return [expr {max(0.1, ceil(1000.0 * [$layer getArea] / $width) / 1000.0)}]
}

# Pins spread evenly over [low, high], layers taken in turn
proc place_row_of_pins {pins layers edge low high} {
    set die [[ord::get_db_block] getDieArea]
    set y [microns [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]]
    set pitch [expr {($high - $low) / max(1, [llength $pins])}]
    set index 0
    foreach pin $pins {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set x [nearest_track $layer_name [expr {$low + ($index + 0.5) * $pitch}]]
        place_pin -pin_name $pin -layer $layer_name -location [list $x $y] \
            -pin_size [list [microns [$layer getWidth]] [pin_length $layer_name]] -force_to_die_boundary
        incr index
    }
}

set die_xc [expr {([microns [[$block getDieArea] xMin]] + [microns [[$block getDieArea] xMax]]) / 2}]
set clock_gap 0.5
set listed {}
foreach section $sections {
    set edge   [dict get $section edge]
    set layers [dict get $section layers]
    set centre [dict get $section centre]
    if {$centre eq ""} {
        place_row_of_pins [dict get $section first] $layers $edge $core_xl $core_xh
    } else {
        place_row_of_pins [list $centre] [lrange $layers 0 0] $edge $die_xc $die_xc
        place_row_of_pins [dict get $section first] $layers $edge $core_xl [expr {$die_xc - $clock_gap}]
        place_row_of_pins [dict get $section second] $layers $edge [expr {$die_xc + $clock_gap}] $core_xh
        lappend listed $centre
    }
    lappend listed {*}[dict get $section first] {*}[dict get $section second]
}

# Every signal port must be in the pin order file, and only once.
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $listed [$bterm getName]] < 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] || [llength [lsort -unique $listed]] != [llength $listed]} {
    error "floorplan: pin order file misses [llength $missing] ports ([lrange $missing 0 9]) or repeats one"
}
puts "Placed [llength $listed] pins from $::env(PIN_ORDER_FILE)"
