source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]

set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# HELD BASE
# Repair may size and buffer the new cells and buffer any net, but never
# size or move a base cell.
set base_cells [dict create]
foreach name [read_list $layout_dir/eco_base_cells.txt] {
    set inst [$block findInst $name]
    dict set base_cells $name [list [$inst getLocation] [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
}
set before [net_connections]

# REPAIR
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
estimate_parasitics -global_routing
report_eco_timing

# The clock tree stays as built, so the last steps of setup repair, which
# may change it, are left out.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin 0.1
report_eco_timing

set lost {}
dict for {name record} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend lost $name
    }
}
if {[llength $lost]} {
    error "eco: repair removed [llength $lost] base cells: [lrange $lost 0 9]"
}

# LEGALIZE AND REROUTE
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} {
        lappend repaired [$inst getName]
    }
}
legalize_new_cells $repaired $base_cells
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
remove_changed_wires $before
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $layout_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
estimate_parasitics -global_routing
report_eco_timing
save_stage $stage
