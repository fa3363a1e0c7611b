set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
    set sram_masters $::env(SRAM_MASTERS)
}

read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach library $::env(PATHS_LIBS) {
    read_liberty $library
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Sign-off times on-chip variation with the clock reconvergence credit.
set_operating_conditions -analysis_type on_chip_variation

proc worst {title args} {
    set path [find_timing_paths -path_delay max {*}$args]
    if {[llength $path] == 0} {
        error "no path for $title"
    }
    puts [format "PATH %-50s slack %.3f ns" $title [get_property [lindex $path 0] slack]]
    report_checks -path_delay max -digits 3 -fields {fanout cap slew} {*}$args
}

# CHORD SWITCH
# End of chord, the switch flag copies, the select of the shadow set into the
# eight difference registers, and the add.
worst "end of chord to the switch flags" -to [get_pins {u_step_engine.switch_copy*/D}]
worst "switch flags through the select and the add" \
    -from [get_cells {u_step_engine.switch_copy*}] -to [get_pins {u_step_engine.difference*/D}]
worst "shadow set through the select and the add" \
    -from [get_cells {u_step_engine.shadow*}] -to [get_pins {u_step_engine.difference*/D}]

# SRAM READS
set srams {}
foreach master $sram_masters {
    lappend srams {*}[get_cells -filter "ref_name == $master" *]
}
worst "list and font SRAM reads" -from $srams
worst "list SRAM read data registers onward (fetch queue, read-back)" \
    -from [get_cells {u_list_fetch.u_list*.read_data*}]

# INTENSITY LIMIT
# From release 1.1 the lit intensity is capped behind its register, ahead of
# the dwell product and the shadow set.
if {[llength [get_cells -quiet {u_config_regs.live_intensity_limit*}]]} {
    worst "lit register through the limit into the dwell term" \
        -from [get_cells {u_intensity.chord_lit*}] -to [get_pins {u_intensity.chord_dwell*/D}]
    worst "live limit into the dwell term" \
        -from [get_cells {u_config_regs.live_intensity_limit*}] -to [get_pins {u_intensity.chord_dwell*/D}]
    worst "lit register through the limit into the shadow set" \
        -from [get_cells {u_intensity.chord_lit*}] -to [get_pins {u_step_engine.shadow_lit*/D}]
    worst "gain table and product into the lit register" -to [get_pins {u_intensity.chord_lit*/D}]
}

# HOST BLANKING
# From release 1.3 the spares of groups 40 and 43 form BLANK, its decode,
# its read-back and the intensity register's new enables.
if {[llength [get_nets -quiet {blank_*}]]} {
    worst "register decode into BLANK" -to [get_pins {spare_g040_00_sdfrbpq_1/D}]
    worst "BLANK into the intensity register" -from [get_cells {spare_g040_00_sdfrbpq_1}] \
        -to [get_pins {u_dac_output.dac_intensity*/D}]
    worst "step valid through the new enables" -through [get_nets {blank_enable_a blank_enable_b}]
    worst "read data into the read register of bit 1" -through [get_nets {blank_read}]
}

report_worst_slack -max -digits 3
