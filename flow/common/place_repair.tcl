# ==========================================================================
# place_repair.tcl
# Fanout and setup repair on the globally placed netlist
# ==========================================================================

# Fanout limit
# P27's 98-load enable net of m_axis_tready lay within 16 x 12 um, yet its
# routed wire added 116 ps and took the far loads to 354 ps of slew at SS
# (limit 320 ps), while the global route's estimate read it inside the slew
# repair's margin. Wire delay grows with the square of the load count, so
# nets are split to at most 64 loads before any later stage sizes them.
set_max_fanout 64 [current_design]
estimate_parasitics -placement
repair_design_helper

# Setup repair
# The stock flow repairs setup again only after the clock tree. Without
# repair here the placed partition missed by 136 ps, so setup is repaired
# before legalization.
estimate_parasitics -placement
repair_timing_helper -setup
