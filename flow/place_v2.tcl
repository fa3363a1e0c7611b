source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

load_stage 2_pdn
set block [ord::get_db_block]

# FIRST PLACEMENT
# The pins stand exactly where releases 1.0 to 1.3 have them. A quick
# placement then gives the scan chains their order and the scan_en tree its
# groups. The timed placement below starts again from these.
source $flow_dir/pin_places.tcl
global_placement -skip_io -density 0.60
stitch_scan_chains
build_scan_enable_tree

# TIMED PLACEMENT
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Repair keeps a fifth of the capacitance limit in hand. Without it a list
# SRAM's data output, whose loads the placement put 330 um away, read
# 70.4 fF on extracted wires against the limit of 64 fF.
repair_design -cap_margin 20
global_connect
detailed_placement
improve_placement

# SPARE CELLS
# Groups of spares are laid over the timed placement and legalized with it.
# They come after the chains are stitched, so that no spare flop joins a
# chain. The plan reads the placed cells from a DEF of this point. The
# reach keeps 30 um under the 150 um rule, and the grid radius leaves 35 um
# of it for a group's own extent. The plan holds 5 um back, since the
# legalization moved spares up to that far from their planned sites.
set spare_radius 85 ;# um
set spare_reach  115 ;# um
set spare_groups {
    {u_reg_port\.(reg_rdata|request|ack|u_sync)}                           clk_cfg
    {u_reg_bridge\.}                                                      "register bridge"
    {u_config_regs\.(?!g_coef|live_coef|g_gain|live_gain)}                "register decode"
    {u_intensity\.}                                                       "intensity unit"
    {u_dac_output\.dac_intensity|u_step_engine\.(step_intensity|current_lit|shadow_lit)} "intensity output"
}
set spare_python [expr {[info exists ::env(SPARE_PYTHON)] ? $::env(SPARE_PYTHON) : "python3"}]

write_def $layout_dir/3_place_cells.def
set plan_arguments [list --def $layout_dir/3_place_cells.def --lef $cell_lef --lef $sram_lef \
    --radius $spare_radius --reach $spare_reach --domain {u_reg_port\.} clk_cfg \
    --tcl $layout_dir/spare_plan.tcl --report $layout_dir/spare_plan.txt]
foreach {pattern label} $spare_groups {
    lappend plan_arguments --extra-group $pattern $label
}
puts [exec $spare_python $flow_dir/spare_plan_v2.py {*}$plan_arguments 2>@1]

set db     [ord::get_db]
set spares {}
set ties   [dict create]

proc spare_cell {name master_name x y orient} {
    global block db spares
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
}

# One net for each tie cell, named after it.
proc spare_tie {name tie pins} {
    global block ties
    if {![dict exists $ties $tie]} {
        set net [odb::dbNet_create $block [regsub {_tielo$|_tiehi$} $tie {}]_net]
        [[$block findInst $tie] findITerm [expr {[string match *tiehi $tie] ? "L_HI" : "L_LO"}]] connect $net
        dict set ties $tie $net
    }
    set net [dict get $ties $tie]
    set inst [$block findInst $name]
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
}

source $layout_dir/spare_plan.tcl
global_connect
detailed_placement

# The spares are fixed where they were legalized, so that the clock tree and
# repair keep the planned reach. Repair must leave the gates, the ties and
# the tie nets alone. The flops stay free of dont_touch, which would stop
# the tree builder, and take no clock.
set spare_names {}
foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![string match *sdfrbp* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no tie"
        }
    }
    lappend spare_names [$inst getName]
}
foreach net [dict values $ties] {
    $net setDoNotTouch 1
}
set channel [open $layout_dir/spares_added.txt w]
puts $channel [join [lsort $spare_names] "\n"]
close $channel
puts "SPARES placed: [llength $spares] cells, [dict size $ties] tie nets"
check_placement -verbose
estimate_parasitics -placement

# CHECKS
# Endpoints are judged with scan_en held as the constraints hold it. An
# endpoint that the timer lists as unconstrained but that a set_max_delay
# bounds (the reset synchronizers' first stages) has a finite slack and
# passes, as it does at sign-off. The spare flops take no clock and are
# passed by name.
set_case_analysis 0 [get_ports scan_en]
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
unset_case_analysis [get_ports scan_en]
set unconstrained {}
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    if {[string match spare_g* $name]} continue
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
