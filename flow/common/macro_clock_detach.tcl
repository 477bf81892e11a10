# ==========================================================================
# macro_clock_detach.tcl
# Take the macros' clock pins off the clock before the tree
# ==========================================================================

# The tree builder puts macros on a tree of their own, clocked well before
# the registers, which costs hundreds of hold buffers at their inputs. The
# pins are detached here and hung on the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(MACRO_CLOCK_MASTERS) [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Macro clocks: [llength $::macro_clock_pins] clock pins detached"
