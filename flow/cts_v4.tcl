source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place

# CLOCK TREE
# Clusters of at most 8 sinks and the 0.15 ns skew bound of 2.0 (cts_v2),
# with sg13g2_buf_16 for every buffer above the leaf clusters.
# The 4.0 core spreads the step engine and the chord setup over 1,200 um,
# and with the tree builder's own choice the two levels of gates behind the
# port took 18 levels and 2.55 to 2.67 ns at the slow corner, against the
# 2.20 ns target (floorplan notes, Clock tree of release 4.0). The stronger
# buffers take longer stages and left 11 levels.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -max_skew 0.15 -may_skew 0 -useful_skew 0 -tree_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals

# The same buffers leave the small clk_cfg tree 0.18 ns of skew, which the
# skew bound passes and its 0.10 ns target does not. Evening out the trees
# leaves clk_core as it is.
repair_clock_tree -max_skew 0.08
estimate_parasitics -placement
report_clock_arrivals
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Sign-off holds every output to the kit's fanout limit of 8. The repairs
# get the limit here, but the setup repair's remapping still left a net of
# 9 loads, which the route stage splits (route_v4).
set_max_fanout 8 [current_design]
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
