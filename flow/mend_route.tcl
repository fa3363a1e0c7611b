source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]

set ::clock_tree_built 1
load_stage mend_1_connect
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# Only the nets without wires are routed, and a released net moves only
# where a new wire needs its track.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $layout_dir/mend_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# A diode is a cell and would change the base layers, so a violation stops
# the stage.
set violations [check_antennas -report_file $layout_dir/mend_2_antenna.rpt]
if {$violations > 0} {
    error "mend: $violations antenna violations"
}
estimate_parasitics -global_routing
report_eco_timing
save_stage mend_2_route
