# ==========================================================================
# outline.tcl
# Partition outline from the synthesized cell area
# ==========================================================================

source [file join $::env(COMMON_FLOW_DIR) scan_twin.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Area to place
# --------------------------------------------------------------------------

# Plain flops count at their scan twins' size, since they are swapped right
# after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name ne "" && [$db findMaster $twin_name] ne "NULL"} {
        set master [$db findMaster $twin_name]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set utilization $::env(STARTING_UTILIZATION)
set aspect      $::env(OUTLINE_ASPECT)
set margin      $::env(OUTLINE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Die width w from (w - 2m)(aspect w - 2m) = core area
set a [expr {$aspect}]
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Core edges on whole sites and rows
foreach library [$db getLibs] {
    if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$library findSite $::env(PLACE_SITE)]
    }
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]
set core_width  [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($aspect * $die_width - 2 * $margin) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2 (scan twins), macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
          $die_width $die_height $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
