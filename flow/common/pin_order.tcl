# ==========================================================================
# pin_order.tcl
# Reader for a level's pin order file
# ==========================================================================

# Sections of the file: "edge NAME LAYER...", then the pins in order (west
# to east, or south to north). A "centre PIN" line puts that pin in the
# middle of the edge, and the pins before and after it fill the two halves.
# Each section is a dict of edge, layers, centre, first and second.
proc read_pin_order {path} {
    set sections {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
            continue
        }
        switch [lindex $words 0] {
            edge {
                lappend sections [dict create edge [lindex $words 1] layers [lrange $words 2 end] \
                                      centre "" first {} second {}]
            }
            centre {
                lset sections end [dict replace [lindex $sections end] centre [lindex $words 1]]
            }
            default {
                set section [lindex $sections end]
                set half [expr {[dict get $section centre] eq "" ? "first" : "second"}]
                dict lappend section $half [lindex $words 0]
                lset sections end $section
            }
        }
    }
    close $file
    return $sections
}
