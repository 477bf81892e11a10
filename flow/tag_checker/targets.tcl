# ==========================================================================
# targets.tcl
# Floorplan and scan targets of the top level
# ==========================================================================

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

# The outline follows from the partition's size, so there is no starting
# utilization. The partitions alone fill about two thirds of the core, and
# the clock tree and repair must still fit in the band and the end regions.
set target(utilization_min)  0.60
set target(utilization_max)  0.75
set target(aspect)           0.2857
set target(aspect_tolerance) 0.02

# --------------------------------------------------------------------------
# Partition row
# --------------------------------------------------------------------------

# Eight partitions in one row 4.032 um above the south edge, west to east in
# port order, all R0 so that their stream pins face the south pins
set target(macro_count)  {stream_checker 8}
set target(macro_orient) R0
set target(row_y)        4.032
set target(row_order)    {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

# Channels between partitions, the band above the row for the top's own
# logic, and the end regions for the west-end logic
set target(channel_max)  12.0
set target(band_height)  36.0
set target(end_width)    20.0

# No standard cell within 1 um of a partition
set target(macro_keepout) 1.0

# --------------------------------------------------------------------------
# Pins and layers
# --------------------------------------------------------------------------

# Pins by edge and layer from the committed order, the clock at the centre
# of the north edge, supply pins on M9
set target(pin_order_file)   [file join [file dirname [info script]] pin_order.txt]
set target(supply_pin_layer) M9

# Signals route on M2 to M7 with every fourth M7 track reserved. The supply
# grid also uses M8 and M9 above them.
set target(min_routing_layer)   M2
set target(max_routing_layer)   M7
set target(reserved_layer)      M7
set target(supply_upper_layers) {M8 M9}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains are stitched in a later step, so SI may still be open.
set target(scan_enable)   scan_en
set target(scan_chains)   27
set target(scan_stitched) 0

# The two asynchronous stages of each reset synchronizer stay plain flops,
# because test_mode bypasses them.
set target(scan_exempt_instances) {u_core_reset_sync u_apb_reset_sync}
set target(scan_exempt_count)     4
