source [file join [file dirname [info script]] setup.tcl]

# Port budgets count from the mean clock arrival of the built tree, as
# after the tree in the stage before.
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# CHECKS
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_antennas -report_file $layout_dir/6_antenna.rpt

# REPORTS
estimate_parasitics -global_routing
report_clock_arrivals
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# VIEWS
save_stage 6_final
write_def $layout_dir/6_final.def
write_verilog $layout_dir/6_final.v
write_verilog -include_pwr_gnd $layout_dir/6_final_pg.v
