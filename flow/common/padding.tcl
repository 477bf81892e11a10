# ==========================================================================
# padding.tcl
# One site of padding beside cells with five signal pins
# ==========================================================================

# Clock and supply pins do not count. Padding lives in the session only, so
# this runs before every step that legalizes. The global placer ignores it.
set padded {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![string match CORE* [$master getType]]} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                incr signal_pins
            }
        }
        if {$signal_pins >= 5} {
            lappend padded [$master getName]
        }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "Placement padding of one site on [llength $padded] masters"
