# ==========================================================================
# port_buffers.tcl
# A buffer at each signal port that lacks one
# ==========================================================================

# The flow buffers the ports at floorplan, before the scan chains exist. The
# chains are stitched on the clock tree and end on new scan ports, so those
# are buffered here: an input port then drives one buffer, and an output
# port is driven by one buffer that drives nothing else. Clock ports keep
# their tree. Each new buffer stands at its port and is legalized later.

proc port_buffers_cell {} {
    return [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
}

# True when the instance terminal belongs to a buffer
proc port_buffers_is_buffer {iterm} {
    return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc port_buffers_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers every signal port except those named in $skip. Returns the number
# of buffers added.
proc port_buffers_insert {skip} {
    set block [ord::get_db_block]
    set master [port_buffers_cell]
    set added 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $skip $name] >= 0} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set iterms [$net getITerms]
        set others [llength [$net getBTerms]]
        if {[llength $iterms] == 1 && $others == 1 && [port_buffers_is_buffer [lindex $iterms 0]]} {
            continue
        }
        if {[llength $iterms] == 0} {
            continue
        }
        set base [string map {[ _ ] _} $name]
        set inst [odb::dbInst_create $block $master port_buffer_$base]
        set side [odb::dbNet_create $block port_buffer_${base}_net]
        $bterm disconnect
        $bterm connect $side
        if {[$bterm getIoType] eq "INPUT"} {
            [$inst findITerm A] connect $side
            [$inst findITerm Y] connect $net
        } else {
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $side
        }
        $side setSigType SIGNAL
        lassign [port_buffers_location $bterm] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
    }
    return $added
}
