# ==========================================================================
# pdn.tcl
# Top-level power grid, M1 to M9
# ==========================================================================

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rails reach M7 through straps on M5 and M6. Stacked straight from M2 to
# M7, every crossing left square M4 and M6 patches of wide metal (0.046 and
# 0.054 um) that need 0.072 um of space, about 116,000 of them, and T12's
# detailed route ended its first pass with 49,769 spacing violations on M4 and
# M6. The M5 and M6 straps stay clear of the partitions.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 0.16  -pitch 5.4 -offset 0.6

# M7 straps are single minimum-width wires, because a wider wire needs
# 0.072 um of space and would reach a reserved track. VDD sits on track
# 16n+2 (centre 0.144 + 1.024n um) and VSS on 16n+10, both middle tracks of
# their group of four. pdngen takes the offset to a strap's centre, counted
# from the core's west edge.
#
# A partition's current reaches its M6 pins through these straps, fed from
# M8. In a static analysis of T14's placement (run IR2,
# flow/tag_checker/ir_trial.tcl: bumps on a 40 um grid, 62.7 mW in each
# partition, activity 0.15 elsewhere), the worst drop at the partitions was:
#
#   M7 every 2.048 um, M8 every 10 um     11.5 mV (VDD), 13.7 mV (VSS)
#   M8 every 5 um                          7.1 mV, 9.2 mV
#   M7 every 1.024 um                      9.7 mV, 10.4 mV
#   both                                   6.0 mV, 6.7 mV
#   both, M8 1.5 um wide                   6.3 mV, 7.0 mV
#
# At a 5 um pitch M8 is 1.5 um wide, since wires over 1 um wide need 1.0 um
# of space.
set core_x    [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_offset [expr {0.144 + 2.048 * ceil(($core_x + 0.016 - 0.144) / 2.048) - $core_x}]
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.48 -pitch 1.024 -offset $m7_offset

add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias at the default cut pitch break the V6 spacing and the M8-M9 wire rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The partitions' M6 pins are joined to the M7 straps after pdngen, by
# partition_vias.tcl.
