# ==========================================================================
# picture.tcl
# Layout picture of the placed top level
# ==========================================================================

read_db $::env(PLACED_DB)

# The grid and the reserved-track obstructions would cover the whole die,
# and cells this small are drawn only as their placement density.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Blockages/*"} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]

set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 2400.0}] {*}$options $::env(PICTURE)
