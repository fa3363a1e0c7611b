source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

load_stage 2_pdn
set block [ord::get_db_block]

# FIRST PLACEMENT
# The floorplan has placed the pins. A quick placement gives the scan
# chains their order and the scan_en tree its groups. The timed placement
# below starts again from these.
global_placement -skip_io -density 0.60
stitch_scan_chains
build_scan_enable_tree

# TIMED PLACEMENT
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
buffer_ports -inputs -outputs

# READ CAPTURE AT THE SRAMS
# Each SRAM's read data registers are moved into the rows in front of its
# pin edge, one beside each A_DOUT pin, so that the macro drives a short
# wire and no buffer. Every second register goes one row further out, since
# a scan flop is wider than the pin pitch. The capture gate stands at
# A_CLK, in the gap between the data outputs. The legalization below
# settles them. The 1024x32's access leaves little of the period, so the
# list SRAMs' registers stand here as in 3.0.
# Note that list0's low bits face the channel under the font column, which
# stays free of cells, so they are legalized at its east end.

# Side of the instance's outline that the pin lies on.
proc pin_side {inst iterm} {
    set outline [$inst getBBox]
    set pin [$iterm getBBox]
    set gaps [list N [expr {[$outline yMax] - [$pin yMax]}] S [expr {[$pin yMin] - [$outline yMin]}] \
        E [expr {[$outline xMax] - [$pin xMax]}] W [expr {[$pin xMin] - [$outline xMin]}]]
    lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}

proc pin_center {iterm} {
    set pin [$iterm getBBox]
    list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
}

# Edge of the nearest row in front of a macro's side, at a point along it.
proc row_front {inst side along} {
    global block
    set outline [$inst getBBox]
    set fronts {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        switch $side {
            N { if {[$box xMin] <= $along && $along < [$box xMax] && [$box yMin] >= [$outline yMax]} { lappend fronts [$box yMin] } }
            S { if {[$box xMin] <= $along && $along < [$box xMax] && [$box yMax] <= [$outline yMin]} { lappend fronts [expr {-[$box yMax]}] } }
            E { if {[$box yMin] <= $along && $along < [$box yMax] && [$box xMin] >= [$outline xMax]} { lappend fronts [$box xMin] } }
            W { if {[$box yMin] <= $along && $along < [$box yMax] && [$box xMax] <= [$outline xMin]} { lappend fronts [expr {-[$box xMax]}] } }
        }
    }
    if {![llength $fronts]} {
        error "no row in front of [$inst getName] side $side at $along"
    }
    expr {abs([tcl::mathfunc::min {*}$fronts])}
}

# Places a cell in front of a macro's side, centred on a point along it,
# depth microns out from the first row.
proc place_in_front {cell macro side along depth} {
    set front [row_front $macro $side $along]
    set master [$cell getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set depth [dbu $depth]
    switch $side {
        N { set x [expr {$along - $width / 2}]; set y [expr {$front + $depth}] }
        S { set x [expr {$along - $width / 2}]; set y [expr {$front - $depth - $height}] }
        E { set x [expr {$front + $depth}]; set y [expr {$along - $height / 2}] }
        W { set x [expr {$front - $depth - $width}]; set y [expr {$along - $height / 2}] }
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc driver_of {net} {
    [driver_iterm $net] getInst
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# The register that a data output drives. The timed placement buffered
# some outputs toward their far registers with buffers or inverter pairs.
# Each such register is joined to its pin again and the chain is deleted.
proc capture_register {sram bit} {
    set pin [$sram findITerm "A_DOUT\[$bit\]"]
    set net [$pin getNet]
    set chain {}
    set inverters 0
    while {1} {
        set loads [lsearch -all -inline -not [$net getITerms] [driver_iterm $net]]
        set load [lindex $loads 0]
        set cell [$load getInst]
        if {[llength $loads] != 1} {
            error "[$sram getName]/A_DOUT\[$bit\] reaches [llength $loads] loads"
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName] -> kind]} break
        incr inverters [expr {$kind eq "inv"}]
        lappend chain $cell
        set net [[output_of $cell] getNet]
    }
    if {![string match *read_data* [$cell getName]] || $inverters % 2} {
        error "[$sram getName]/A_DOUT\[$bit\] does not drive a read_data register"
    }
    if {[llength $chain]} {
        $load disconnect
        $load connect [$pin getNet]
        foreach buffer $chain {
            set output_net [[output_of $buffer] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
        }
    }
    return $cell
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

# A release whose SRAM reads close without it keeps the capture registers
# where the timed placement put them, as 2.0 did (PLACE_CAPTURE_AT_SRAMS=0).
set capture_at_srams [expr {[info exists ::env(PLACE_CAPTURE_AT_SRAMS)] ? $::env(PLACE_CAPTURE_AT_SRAMS) : 1}]
if {$capture_at_srams} {
    foreach sram $srams {
        set clock_pin [$sram findITerm A_CLK]
        set side [pin_side $sram $clock_pin]
        set axis [expr {$side in {N S} ? 0 : 1}]
        set capture_gate {}
        for {set bit 0} {$bit < 32} {incr bit} {
            set pin [$sram findITerm "A_DOUT\[$bit\]"]
            set flop [capture_register $sram $bit]
            set row_depth [expr {$side in {N S} ? ($bit % 2) * [microns [[$flop getMaster] getHeight]] : 0}]
            place_in_front $flop $sram $side [lindex [pin_center $pin] $axis] $row_depth
            set gate [driver_of [[$flop findITerm CLK] getNet]]
            if {$capture_gate ne "" && $gate ne $capture_gate} {
                error "[$sram getName] has read_data registers behind two gates"
            }
            set capture_gate $gate
        }
        place_in_front $capture_gate $sram $side [lindex [pin_center $clock_pin] $axis] 0
        puts "CAPTURE [$sram getName] side $side: read_data and [$capture_gate getName] in front"
    }
} else {
    puts "CAPTURE left to the timed placement"
}
estimate_parasitics -placement

# Repair keeps a fifth of the capacitance limit in hand, since extracted
# wires read more than placement estimates.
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
set plan_arguments [list --def $layout_dir/3_place_cells.def --lef $cell_lef]
foreach lef $sram_lefs {
    lappend plan_arguments --lef $lef
}
lappend plan_arguments \
    --radius $spare_radius --reach $spare_reach --domain {u_reg_port\.} clk_cfg \
    --tcl $layout_dir/spare_plan.tcl --report $layout_dir/spare_plan.txt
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
