# ==========================================================================
# ir_trial.tcl
# Static drop of a placed top with a trial grid
# ==========================================================================

# A quick comparison of grids before a run, not a sign-off figure. The
# placed database is read, its grid is removed and built again from
# TRIAL_PDN with the partitions' M6-M7 vias (or kept, with "keep"), and the
# drop is solved on each supply at the slow corner. Each partition draws
# PARTITION_W watts, every other net switches at 0.15, and the grid is fed
# at bumps of 16 um on a 40 um grid.
#
# Settings: TRIAL_DB, TRIAL_SDC, TRIAL_PDN, PARTITION_W, TRIAL_OUT (folder
# for VDD.volt.csv and VSS.volt.csv).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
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
    source [file join [file dirname [info script]] partition_vias.tcl]
}

set_power_activity -global -activity 0.15
set_power_activity -input -activity 0.15
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "stream_checker"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(PARTITION_W)
    }
}
set_pdnsim_source_settings -bump_dx 40 -bump_dy 40 -bump_size 16
foreach name {VDD VSS} {
    analyze_power_grid -net $name -corner slow -source_type BUMPS \
        -voltage_file [file join $::env(TRIAL_OUT) $name.volt.csv]
}
