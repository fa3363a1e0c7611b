set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist

read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
foreach library $::env(PATHS_LIBS) {
    read_liberty $library
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
source [file join [file dirname [info script]] blank_edits.tcl]

# NEW PATHS
# One corner a session, on the sign-off run's parasitics: setup at the slow
# corner, hold at the fast one, through each new net of the change.
set delay $::env(PATHS_DELAY)
foreach name $blank_new_nets {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay]
    if {[llength $paths] == 0} {
        error "no $delay path through $name"
    }
    puts [format "NET %-16s %s slack %.3f ns" $name $delay [get_property [lindex $paths 0] slack]]
}
report_checks -through [get_nets $blank_new_nets] -path_delay $delay -group_path_count 4 \
    -digits 3 -fields {fanout cap slew}
