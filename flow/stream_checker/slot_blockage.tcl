# ==========================================================================
# slot_blockage.tcl
# Lower placement density over the retire buffer's side arrays
# ==========================================================================

# The side arrays (64 slots of 38 registers behind their own clock gates,
# broadcast write nets and two AND-OR read trees) are placed in the box
# below and make the partition's routing hotspot. A partial blockage there
# lowers the share of the area that the global placer may fill.
set slot_box     [split $::env(SLOT_BLOCKAGE_BOX) " "]
set slot_density $::env(SLOT_BLOCKAGE_DENSITY)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [lmap value $slot_box {expr {round($value * $units)}}] x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$blockage setMaxDensity $slot_density
puts "Partial placement blockage at $slot_density% over $slot_box um"
