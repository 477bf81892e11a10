# ==========================================================================
# scan_twin.tcl
# Scan twin of a plain ASAP7 flop
# ==========================================================================

# DFFHQNx2_ASAP7_75t_L has SDFHx2_ASAP7_75t_L as its twin, and DFFLQN* has
# SDFL*. Both twins have the same QN output. Any other master gives "".
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge rest]} {
        return SDF$edge$rest
    }
    return ""
}

# Every ASAP7 flop or latch, scan or not
proc is_register_master {master_name} {
    return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc is_scan_master {master_name} {
    return [string match SDF* $master_name]
}
