# ==========================================================================
# place_repair.tcl
# Setup repair on the globally placed netlist
# ==========================================================================

# The stock flow repairs setup again only after the clock tree. Without
# repair here the placed partition missed by 136 ps, so setup is repaired
# before legalization.
estimate_parasitics -placement
repair_timing_helper -setup
