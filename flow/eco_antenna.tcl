source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]

set ::clock_tree_built 1
load_stage eco_4_repair
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ANTENNAS
# Rerouted nets can break the antenna rules again. Diodes are new cells,
# legalized with every base cell held.
set base_cells [dict create]
foreach name [read_list $layout_dir/eco_base_cells.txt] {
    set inst [$block findInst $name]
    dict set base_cells $name [list [$inst getLocation] [$inst getPlacementStatus]]
}
set violations [check_antennas -report_file $layout_dir/eco_5_antenna_before.rpt]
puts "ECO antenna violations before repair: $violations"
if {$violations > 0} {
    set before [net_connections]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    set diodes {}
    foreach inst [$block getInsts] {
        if {![dict exists $base_cells [$inst getName]]} {
            lappend diodes [$inst getName]
        }
    }
    legalize_new_cells $diodes $base_cells
    global_connect
    remove_changed_wires $before
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $layout_dir/eco_5_antenna_drc.rpt -droute_end_iter 64 -verbose 1
}
set cells {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} {
        lappend cells [$inst getName]
    }
}
write_list $layout_dir/eco_added_final.txt $cells
check_antennas -report_file $layout_dir/eco_5_antenna.rpt
estimate_parasitics -global_routing
report_eco_timing
save_stage eco_5_antenna
