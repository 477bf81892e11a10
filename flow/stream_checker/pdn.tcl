# ==========================================================================
# pdn.tcl
# Power grid of the partition
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

# M5 straps over each macro, joined to its M4 rails. The cut pitch is the
# 24 nm cut and the LEF's 34 nm spacing, above the deck's 33 nm.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_64x64} \
    -halo {2 2 2 2} -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6

add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch {0.058 0.058}
