source [file join [file dirname [info script]] .. netlist.tcl]

set check clock_tree

# Rising-edge arrivals at the clock pins of a clock's flip-flops and SRAMs.
# The clock gates' own clock pins are left out, since they sit ahead of
# their registers by design.
proc sink_arrivals {clock scene} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach pin [get_pins -quiet -hierarchical */A_CLK] {
        if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
            lappend pins $pin
        }
    }
    set arrivals {}
    foreach pin [lsort -unique $pins] {
        set arrival [get_property $pin [expr {$scene eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
        if {![string is double -strict $arrival]} {
            error "no arrival at [get_full_name $pin]"
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    return [lsort -real -index 0 $arrivals]
}

proc report_group {clock corner group wires arrivals} {
    lassign [lindex $arrivals 0] least first
    lassign [lindex $arrivals end] most last
    puts [format "TREE %s %s %s %s %.4f %.4f %d %s %s" $clock $corner $group $wires $least $most \
        [llength $arrivals] $first $last]
}

set corner [required_env CORNER]
run_check $check {
    read_kit [list $corner]
    read_design [required_env DEF] stroke_gen
    read_sdc [required_file [required_env SDC_FILE]]
    set wires [load_parasitics [list $corner]]
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -group_path_count 1 > /dev/null

    set channel [open [file join [required_env OUT_DIR] arrivals_$corner.txt] w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals [sink_arrivals $name $corner]
        if {[llength $arrivals] == 0} {
            error "no sinks of $name"
        }
        foreach item $arrivals {
            puts $channel [format "%s %.4f %s" $name {*}$item]
        }
        report_group $name $corner all $wires $arrivals

        # SRAMs and registers apart
        set macros [lsearch -all -inline -glob -index 1 $arrivals */A_CLK]
        set registers [lsearch -all -inline -not -glob -index 1 $arrivals */A_CLK]
        if {[llength $macros] > 0} {
            report_group $name $corner macros $wires $macros
        }
        if {[llength $registers] > 0} {
            report_group $name $corner registers $wires $registers
        }
    }
    close $channel
}
exit 0
