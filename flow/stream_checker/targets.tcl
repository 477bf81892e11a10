# ==========================================================================
# targets.tcl
# Floorplan and scan targets of the partition
# ==========================================================================

# Outline and utilization. Placement only adds cells to the starting 53%,
# and above 70% the clock tree, hold buffers and routing lack room.
set target(starting_utilization) 0.53
set target(utilization_max)      0.70
set target(aspect)               2.4
set target(aspect_tolerance)     0.02

# No standard cell within 2 um of a macro. Retire-buffer columns in the
# south half and tag banks in the north half, each against the west or the
# east core edge with its pins towards the centre.
set target(macro_keepout) 2.0
set target(macro_half)    {fakeregfile_64x64 south fakeram7_128x64 north}
set target(macro_count)   {fakeregfile_64x64 4 fakeram7_128x64 4}

# Pins by edge and layer from the committed order, the clock at the centre
# of the north edge, supply pins on M6
set target(pin_order_file)   [file join [file dirname [info script]] pin_order.txt]
set target(supply_pin_layer) M6

# Routing layers and the reserved tracks
set target(min_routing_layer) M2
set target(max_routing_layer) M6
set target(reserved_layer)    M6

# Scan. Chains are stitched in a later step, so SI may still be open.
set target(scan_enable)  scan_en
set target(scan_chains)  24
set target(scan_stitched) 0
