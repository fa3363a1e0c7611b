source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]

set ::clock_tree_built 1
load_stage mend_2_route
set_propagated_clock [all_clocks]

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_antennas -report_file $layout_dir/6_antenna.rpt
estimate_parasitics -global_routing
report_clock_arrivals
report_design_area
report_eco_timing

# VIEWS
save_stage 6_final
write_def $layout_dir/6_final.def
write_verilog $layout_dir/6_final.v
write_verilog -include_pwr_gnd $layout_dir/6_final_pg.v
