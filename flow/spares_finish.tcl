source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]

set ::clock_tree_built 1
load_stage spares_2_route
set_propagated_clock [all_clocks]
set db    [ord::get_db]
set block [ord::get_db_block]

# FILL
# Every released fill cell whose sites are still free goes back under its
# own name, and new fill closes the gaps beside the spares.
set rows [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach record [read_list $layout_dir/spares_base_fill.txt] {
    lassign $record name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "SPARES fill: $restored released fill cells back, [llength $dropped] under spares"
write_list $layout_dir/spares_fill_removed.txt $dropped
filler_placement -prefix SPARES_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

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
