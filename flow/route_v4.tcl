source [file join [file dirname [info script]] setup.tcl]

# Port budgets count from the mean clock arrival of the built tree, as
# after the tree in the stage before.
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Metal2 carries most pin access and is kept the least crowded, which
# shortens detailed routing more than a flat reduction does. At 0.65 a gcell
# edge keeps 5 of its 15 vertical Metal2 tracks, and the densest gcells of
# 5.0 need 6 or 7, so a release can give a smaller reduction.
set metal2_adjustment 0.65
if {[info exists ::env(ROUTE_METAL2_ADJUSTMENT)]} {
    set metal2_adjustment $::env(ROUTE_METAL2_ADJUSTMENT)
}
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
file delete -force $layout_dir/5_congestion.rpt
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $layout_dir/5_congestion.rpt
estimate_parasitics -global_routing

# A release whose plan asks global routing to end with no gcell edge over
# its adjusted capacity stops here otherwise, before detailed routing. The
# router writes the report only when some edge is over capacity.
if {[info exists ::env(ROUTE_NO_OVERFLOW)]} {
    set over_edges 0
    if {[file exists $layout_dir/5_congestion.rpt]} {
        set report [open $layout_dir/5_congestion.rpt]
        set over_edges [regexp -all -line {^violation type:} [read $report]]
        close $report
    }
    puts "GLOBAL ROUTE $over_edges gcell edges over capacity"
    if {$over_edges > 0} {
        error "global routing left $over_edges gcell edges over capacity"
    }
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

# FANOUT
# Sign-off holds every output to the kit's fanout limit of 8, which the
# setup repair's remapping broke on one net (9 loads) even with
# set_max_fanout. A buffer takes over the loads farthest from the driver.
set fanout_limit 8
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $fanout_limit} continue
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found x y
    set ranked {}
    foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        lappend ranked [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load]
    }
    set moved {}
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 end-[expr {$fanout_limit - 1}]] {
        set load [lindex $entry 1]
        lappend moved [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $moved -buffer_name fanout_split -net_name fanout_split
    puts "FANOUT [$net getName] [llength $loads] loads, [llength $moved] moved behind a buffer"
}
global_connect
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose

# FILL
# Fill cells without decaps go in before detailed routing, so that the
# router sees them. Decaps would break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $layout_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $layout_dir/5_antenna.rpt

# REPORTS
estimate_parasitics -global_routing
report_clock_arrivals
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

save_stage 5_route
