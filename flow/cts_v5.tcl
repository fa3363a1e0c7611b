source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place

# UNIT GATES
# The timed placement leaves the unit gates near the clock pin, so on the
# 5.0 outline the step engine's gate stood about 700 um from its registers
# and the tree took 15 levels against 2.0's 10. Each unit gate goes to the
# centre of the loads of its gated clock before the tree is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![regexp {^u_cg_[a-z]+\.u_icg$} [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set x_sum 0.0
    set y_sum 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr loads
    }
    if {$loads == 0} {
        error "[$inst getName] drives no load"
    }
    lassign [$inst getLocation] old_x old_y
    set x [expr {int($x_sum / $loads)}]
    set y [expr {int($y_sum / $loads)}]
    $inst setLocation $x $y
    puts [format "GATE %s from (%.1f, %.1f) to (%.1f, %.1f), %d loads" [$inst getName] \
        [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $loads]
}
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so no cluster of
# sinks is larger. The skew bound keeps the tree builder from spending skew
# on data paths, which would move the port budgets with it. It is 0.15 ns,
# not 1.0's 0.20 ns: the SRAM wrappers' request registers now stand behind
# a second gate, and with 0.20 ns they ended 0.30 ns after the step
# engine's ungated registers once routed. A bound of 0.12 ns delayed the
# whole tree past its insertion target.
# A cluster may span 150 um. At 2.0's 60 um the 6,702 sinks of 5.0 took
# 1,707 leaf buffers, 3.9 sinks each, and the leaf level drew most of the
# clock power; at 150 um they took 1,055 and the layout 0.18 mW less.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 150 \
    -max_skew 0.15 -may_skew 0 -useful_skew 0 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_arrivals
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

save_stage 4_cts
