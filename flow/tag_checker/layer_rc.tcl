# ==========================================================================
# layer_rc.tcl
# Resistance of the M8 and M9 power layers
# ==========================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis stops
# on them (PSM-0021). The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
