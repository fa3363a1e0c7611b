source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]

set ::clock_tree_built 1
load_stage eco_1_patch
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Only nets without wires are routed: the patch took the wires off every
# net that it touched. The layer adjustments are the base's.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_eco_timing

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $layout_dir/eco_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $layout_dir/eco_2_antenna.rpt
estimate_parasitics -global_routing
report_eco_timing
save_stage eco_2_route
