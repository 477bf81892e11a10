# ==========================================================================
# targets.tcl
# Floorplan and scan targets of the top level
# ==========================================================================

# Outline. The partitions and the top's own cells fill about two thirds of
# the core, and the clock tree and repair must still fit in the band and
# the end regions.
set target(starting_utilization) 0.60
set target(utilization_max)      0.75
set target(aspect)               0.2857
set target(aspect_tolerance)     0.02

# Eight partitions, no standard cell within 1 um of one
set target(macro_keepout) 1.0
set target(macro_count)   {stream_checker 8}
set target(macro_half)    {stream_checker south}

# Pins by edge and layer from the committed order, the clock at the centre
# of the north edge, supply pins on M9
set target(pin_order_file)   [file join [file dirname [info script]] pin_order.txt]
set target(supply_pin_layer) M9

# Routing layers and the reserved tracks
set target(min_routing_layer) M2
set target(max_routing_layer) M7
set target(reserved_layer)    M7

# Scan. Chains are stitched in a later step, so SI may still be open.
set target(scan_enable)   scan_en
set target(scan_chains)   27
set target(scan_stitched) 0
