source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]
source [file join [file dirname [info script]] blank_edits.tcl]
source [file join [file dirname [info script]] blank_setup.tcl]

set ::clock_tree_built 1
load_stage blank_1_connect
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# DETAILED ROUTE
# Only the nets without wires are routed, and a released net moves only
# where a new wire needs its track.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $layout_dir/blank_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# A diode is a cell and would change the base layers, so a violation stops
# the stage; it is mended by the wires alone.
set violations [check_antennas -report_file $layout_dir/blank_2_antenna.rpt]
if {$violations > 0} {
    error "blank: $violations antenna violations"
}
estimate_parasitics -global_routing
report_blank_paths
save_stage blank_2_route
