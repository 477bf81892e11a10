# ==========================================================================
# slot_blockage_remove.tcl
# Removes the partial blockages once the global placer has spread the cells
# ==========================================================================

# The detailed placer reads any placement blockage as a hard one, so the
# partial blockages of slot_blockage.tcl live only through global placement.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 2} {
    error "slot_blockage_remove: found $removed partial blockages, expected 2"
}
puts "Removed the partial placement blockages"
