# ==========================================================================
# routed_picture.tcl
# Layout picture of a routed level
# ==========================================================================

# Run headless with QT_QPA_PLATFORM=offscreen. The grid and the reserved
# track obstructions would cover the whole die, so they are left out.
read_db $::env(ROUTED_DB)

set options {}
foreach control {"Nets/Power" "Nets/Ground" "Blockages/*"} {
    lappend options -display_option [list $control false]
}

set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [$die dy]] / 1000.0}] {*}$options $::env(PICTURE)
