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
# Static analysis of P20's placed partition with trial grids (run IR1,
# flow/common/ir_trial.tcl: activity 0.15, the locked macro powers, the M6
# pins as sources), worst drop in mV on VDD / VSS:
#
#   grid of P19b (core straps 5.4 um, macro straps 2.7 um, pins 2.56 um)  9.5 / 9.0
#   macro straps 1.35 um                                                  6.7 / 5.3
#   and pins 1.28 um apart (supply_pins.tcl)                              6.3 / 4.6
#   and core straps 2.7 um                                                4.1 / 3.9
#
# The worst of P19b's grid sat at the register files' corners, then at the
# stream input's clock gates, where the rails between straps 5.4 um apart
# carry the current.
#
# P21's sign-off read 3.68 mV (0.53%) at the register files, where each of
# their M4 rails draws its current at the macro's centre line, between two
# straps, and up one single-cut VIA56 to the pins. The same analysis on
# P20's placement (run IR3), against this grid's predecessor (4.1 / 3.9):
#
#   macro straps 0.675 um                                                 4.1 / 3.1
#   and two cuts in each VIA56 (supply_pins.tcl)                          4.0 / 2.9
#   macro straps 0.675 um and core straps 1.35 um                         2.6 / 2.5
#   all three                                                             2.4 / 2.1
#
# With the macro straps alone, the stream input's clock gates bind at
# 4.1 mV. Core straps every 1.35 um took 15% of M5's and 9% of M3's
# tracks: run P23 then dropped the spacing rule on the retire buffer's slot
# clocks in its first global route and read setup -174.8 ps there, against
# P21's -48 ps, so the core keeps its straps every 2.7 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

# M5 straps over each macro, joined to its M4 rails, at half the core's
# pitch. The cut pitch is the 24 nm cut and the LEF's 34 nm spacing, above
# the deck's 33 nm.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_64x64} \
    -halo {2 2 2 2} -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.6

add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch {0.058 0.058}
