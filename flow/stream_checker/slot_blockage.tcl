# ==========================================================================
# slot_blockage.tcl
# Lower placement density over two crowded regions
# ==========================================================================

# The side arrays (64 slots of 38 registers behind their own clock gates,
# broadcast write nets and two AND-OR read trees) are placed in the box
# below and make the partition's routing hotspot. A partial blockage there
# lowers the share of the area that the global placer may fill. The second
# box is the strip along the north edge that holds the channel-input
# registers and, after the tree, their hold buffers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach {box density} [list $::env(SLOT_BLOCKAGE_BOX) $::env(SLOT_BLOCKAGE_DENSITY) \
                             $::env(INPUT_BLOCKAGE_BOX) $::env(INPUT_BLOCKAGE_DENSITY)] {
    lassign [lmap value [split $box " "] {expr {round($value * $units)}}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
    puts "Partial placement blockage at $density% over $box um"
}
