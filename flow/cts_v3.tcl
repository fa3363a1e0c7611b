source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# MACRO GATES OFF THE TREE
# Each SRAM's macro gate is taken off clk_core before the tree is built, so
# that the tree builder does not balance the SRAMs with the registers.
set clock_net [[$block findBTerm clk_core] getNet]
set macro_gates {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    set gate [driver_of [[$sram findITerm A_CLK] getNet]]
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} {
        error "[$gate getName] is not clocked from the clk_core port"
    }
    $gate_clock disconnect
    lappend macro_gates $sram $gate
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so no cluster of
# sinks is larger. The skew bound keeps the tree builder from spending skew
# on data paths, which would move the port budgets with it. It is 0.15 ns,
# not 1.0's 0.20 ns: the SRAM wrappers' request registers now stand behind
# a second gate, and with 0.20 ns they ended 0.30 ns after the step
# engine's ungated registers once routed. A bound of 0.12 ns delayed the
# whole tree past its insertion target.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -max_skew 0.15 -may_skew 0 -useful_skew 0 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TRUNK
# Every register of clk_core takes its clock through the trunk, the tree's
# buffers from the port to the first one that fans out. The tree builder
# makes them buf_8, and the last one drove the unit gates' branches, about
# 0.19 pF, in 0.33 ns at the slow corner; the six SRAM gates on the port net
# add another 0.08 ns to every register (run 024). So every trunk buffer but
# the first, which loads the port's weak driver, becomes a buf_16. All
# registers move alike, so the skew stays; the SRAM branches do not pass
# the trunk.
set trunk {}
set net $clock_net
while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    lappend trunk $inst
    set net [[output_of $inst] getNet]
}
foreach inst [lrange $trunk 1 end] {
    set before [[$inst getMaster] getName]
    if {$before ne "sg13g2_buf_16"} {
        replace_cell [$inst getName] sg13g2_buf_16
    }
    puts "TRUNK [$inst getName] $before -> [[$inst getMaster] getName]"
}
if {[llength $trunk] < 2} {
    puts "TRUNK [llength $trunk] buffer(s) before the first fan-out, none resized"
}
estimate_parasitics -placement

# MACRO CLOCK BRANCHES
# Each macro gate moves to the net of the ungated tree that promises the
# earliest arrival at A_CLK: the arrival at the net's driver and one stage
# for every branch_spacing of distance to the pin. A chain of buffers from
# the gate carries the gated clock to A_CLK, so the long branch toggles
# only for an access. The SRAM is then clocked about 1 ns ahead of its
# capture register, which the read path needs at 150 MHz. The stages are
# about 650 um long, not 250 um, because a buffer's own delay of about
# 0.1 ns dominates a short stage. The slew along a chain stays under
# 0.15 ns. The first buffer, beside the gate, is a buf_8, since the gate's
# output is weak.
set first_buffer   sg13g2_buf_8
set branch_buffer  sg13g2_buf_16
set branch_spacing 650.0 ;# um
set stage_delay    0.15 ;# ns, estimate for the choice of tap

# Nets from the port down to the clock gates and registers, through the
# tree's buffers only.
proc ungated_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [output_of $inst]
        if {[$output getNet] ne "NULL"} {
            lappend nets {*}[ungated_nets [$output getNet]]
        }
    }
    return $nets
}

proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

set taps {}
foreach net [ungated_nets $clock_net] {
    if {$net eq $clock_net} {
        set box [[$block findBTerm clk_core] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set arrival [get_property [get_ports clk_core] arrival_max_rise]
    } else {
        set driver [driver_of $net]
        set output [output_of $driver]
        set location [location_of $output]
        set arrival [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] arrival_max_rise]
    }
    lappend taps [list $net $location $arrival]
}
puts "BRANCH [llength $taps] nets in the ungated tree of clk_core"

foreach {sram gate} $macro_gates {
    set clock_pin [$sram findITerm A_CLK]
    set target [location_of $clock_pin]
    set best {}
    foreach tap $taps {
        lassign $tap net location arrival
        set distance [microns [expr {abs([lindex $location 0] - [lindex $target 0]) + abs([lindex $location 1] - [lindex $target 1])}]]
        set segments [expr {max(1, int(ceil($distance / $branch_spacing)))}]
        set estimate [expr {$arrival + $segments * $stage_delay}]
        if {$best eq "" || $estimate < [lindex $best 0]} {
            set best [list $estimate $net $location $segments $distance $arrival]
        }
    }
    lassign $best estimate tap_net location segments distance arrival

    set master [$gate getMaster]
    $gate setLocation [expr {[lindex $location 0] - [$master getWidth] / 2}] [expr {[lindex $location 1] - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $tap_net
    set net [$clock_pin getNet]
    $clock_pin disconnect

    # The first buffer stands beside the gate and the last one at A_CLK,
    # since the access grows with the slew there.
    set prefix [regsub {u_sram$} [$sram getName] {}]
    for {set stage 1} {$stage <= $segments + 1} {incr stage} {
        set master [[ord::get_db] findMaster [expr {$stage == 1 ? $first_buffer : $branch_buffer}]]
        set buffer [odb::dbInst_create $block $master ${prefix}macro_clock_buffer$stage]
        set fraction [expr {double($stage - 1) / $segments}]
        set x [expr {round([lindex $location 0] + $fraction * ([lindex $target 0] - [lindex $location 0]))}]
        set y [expr {round([lindex $location 1] + $fraction * ([lindex $target 1] - [lindex $location 1]))}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}macro_clock$stage]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
    }
    $clock_pin connect $net
    puts [format "BRANCH %-24s tap %s at %.3f ns, %.0f um, %d buffers, estimate %.3f ns" \
        [$sram getName] [$tap_net getName] $arrival $distance [expr {$segments + 1}] $estimate]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Arrivals at each SRAM's clock pin and at its capture registers, latest at
# the slow corner and earliest at the fast one, with the slew at A_CLK, and
# the arrivals at all registers of clk_core.
proc report_macro_branches {} {
    global macro_gates
    foreach {sram gate} $macro_gates {
        set name [$sram getName]
        set clock_pin [get_pins $name/A_CLK]
        set capture [get_pins -of_objects [get_cells [regsub {u_sram$} $name {read_data*}]] -filter "name == CLK"]
        set late  [lmap pin $capture { get_property $pin arrival_max_rise }]
        set early [lmap pin $capture { get_property $pin arrival_min_rise }]
        puts [format "MACRO %-24s A_CLK slow %.3f fast %.3f slew %.3f  capture %d slow %.3f to %.3f fast %.3f to %.3f" \
            $name [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise] \
            [get_property $clock_pin slew_max_rise] [llength $capture] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    set late {}
    set early {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        if {![string match */A_CLK [get_full_name $pin]]} {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
    }
    puts [format "MACRO registers of clk_core slow %.3f to %.3f mean %.3f  fast %.3f to %.3f" \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
report_clock_arrivals
report_macro_branches

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The macro gates' enable and scan_en nets now reach across the die, so
# they are buffered as in placement.
repair_design -cap_margin 20
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_arrivals
report_macro_branches
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

save_stage 4_cts
