source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl
source $flow_dir/scan.tcl

load_stage 2_pdn
set block [ord::get_db_block]

# FIRST PLACEMENT
# A quick placement gives the pins their places within their edges, the
# scan chains their order and the scan_en tree its groups. The timed
# placement below starts again from these.
global_placement -skip_io -density 0.60
place_block_pins
stitch_scan_chains
build_scan_enable_tree

# TIMED PLACEMENT
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
# Endpoints are judged with scan_en held as the constraints hold it. An
# endpoint that the timer lists as unconstrained but that a set_max_delay
# bounds (the reset synchronizers' first stages) has a finite slack and
# passes, as it does at sign-off.
set_case_analysis 0 [get_ports scan_en]
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
unset_case_analysis [get_ports scan_en]
set unconstrained {}
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    set slack [get_property [get_pins $name] slack_max]
    if {$slack eq "INF" || abs($slack) > 1e6} {
        lappend unconstrained $name
    } else {
        puts "bounded by set_max_delay alone: $name"
    }
}
if {[llength $unconstrained]} {
    puts [join $unconstrained "\n"]
    error "[llength $unconstrained] unconstrained endpoints after placement"
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_scan_enable_tree

# REPORTS
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout capacitance slew}

save_stage 3_place
write_def $layout_dir/3_place.def
