source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]

set ::clock_tree_built 1
load_stage spares_1_place
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GLOBAL ROUTE
# Only the tie nets have no wires, so only they are routed. The layer
# adjustments are the base's.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $layout_dir/spares_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# A tie net is short and drives only gates, so no diode is planned; a
# violation stops the stage.
set violations [check_antennas -report_file $layout_dir/spares_2_antenna.rpt]
if {$violations > 0} {
    error "spares: $violations antenna violations on the new nets"
}
estimate_parasitics -global_routing
report_eco_timing
save_stage spares_2_route
