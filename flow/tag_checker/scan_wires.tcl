# ==========================================================================
# scan_wires.tcl
# Buffering of the wires stitched on the tree
# ==========================================================================

# The partitions' chains leave the last partition at the east end and
# return to the scan ports on the west edge, about 850 um, through a few of
# the top's registers (scan_return.tcl). They are stitched after placement's
# repair, so they are buffered here. T13 left them bare, with 4.8 ns of slew
# at the west port buffers.
estimate_parasitics -placement
repair_design_helper
detailed_placement
