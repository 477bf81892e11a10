# ==========================================================================
# keep_registers.tcl
# Keep the RTL's duplicated registers apart
# ==========================================================================

# The RTL copies a few registers on purpose, such as the reset stages that
# run along the row. Flat synthesis merges equal copies into one flop, which
# then drives the whole row, so every register is kept as written.
yosys proc
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr}
