# ==========================================================================
# scan_replace.tcl
# Swap every plain flop for its scan twin
# ==========================================================================

source [file join [file dirname [info script]] scan_twin.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan_replace: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# The twin has SE and SI beside the flop's own pins, so swapMaster refuses
# it. Each flop is rebuilt under its own name with the same nets instead.
set swapped   0
set untwinned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_register_master $master_name] || [is_scan_master $master_name]} {
        continue
    }
    set twin_name [scan_twin $master_name]
    set twin [expr {$twin_name eq "" ? "NULL" : [$db findMaster $twin_name]}]
    if {$twin eq "NULL"} {
        lappend untwinned "[$inst getName] ($master_name)"
        continue
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# SI stays open until the chains are stitched.
puts "Scan replacement: $swapped flops swapped to their scan twins"
if {[llength $untwinned]} {
    puts "Scan replacement: [llength $untwinned] registers have no scan twin:"
    foreach entry $untwinned {
        puts "    $entry"
    }
}
