# ==========================================================================
# ir_trial.tcl
# Static drop of a placed partition with a trial grid
# ==========================================================================

# A quick comparison of grids before a run, not a sign-off figure. The
# placed database is read, its grid and M6 pins are removed and built again
# from TRIAL_PDN and TRIAL_PINS (or kept, with "keep"), and the drop is
# solved on each supply at the slow corner. The activity is one figure for
# every net (0.15), and each macro draws the specification's power. The M6
# pins are the sources, as in sign-off.
#
# Settings: TRIAL_DB, TRIAL_SDC, TRIAL_PDN, TRIAL_PINS, TRIAL_OUT (folder
# for VDD.volt.csv and VSS.volt.csv).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
if {$::env(TRIAL_PDN) ne "keep"} {
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            odb::dbSWire_destroy $swire
        }
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
    pdngen -reset
    source $::env(TRIAL_PDN)
    pdngen
    source $::env(TRIAL_PINS)
}

set_power_activity -global -activity 0.15
set_power_activity -input -activity 0.15
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_128x64   { set_pdnsim_inst_power -inst [$inst getName] -power 0.0015 }
        fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.0020 }
    }
}
report_power -corner slow
foreach name {VDD VSS} {
    analyze_power_grid -net $name -corner slow -voltage_file [file join $::env(TRIAL_OUT) $name.volt.csv]
}
