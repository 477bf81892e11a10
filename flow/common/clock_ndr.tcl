# ==========================================================================
# clock_ndr.tcl
# Double spacing on the clock nets above the leaf drivers
# ==========================================================================

source [file join [file dirname [info script]] scan_twin.tcl]

# A net is part of the trunk when it drives clock buffers or inverters only.
create_ndr -name clock_trunk -spacing $::env(CLOCK_NDR_SPACING)
set trunk 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$loads > 0 && $loads == $buffers} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "Clock trunk: $trunk nets with double spacing"
