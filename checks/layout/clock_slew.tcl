source [file join [file dirname [info script]] .. netlist.tcl]

set check clock_tree_slew
set corner [required_env CORNER]
set mode [required_env MODE]

# The SDC's clock-path limits are recorded as it is read: clock name to the
# least limit given for it.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition

proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        set value ""
        set objects {}
        foreach word $args {
            if {[string match -* $word]} {
                continue
            } elseif {$value eq "" && [string is double -strict $word]} {
                set value $word
            } else {
                set objects $word
            }
        }
        foreach clock $objects {
            set name [get_property $clock full_name]
            if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
                dict set ::clock_path_limits $name $value
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Every pin of a clock's tree: buffers, inverters, clock gates, muxes and the
# clock pins of registers and SRAMs.
proc clock_network_pins {block clock} {
    set pins {}
    set seen {}
    set queue {}
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "clock [get_name $clock] has no port source"
        }
        lappend queue [get_nets [[$port getNet] getName]]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue nets]
        foreach net $nets {
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set name [get_full_name $load]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                lappend pins $load
                set cell [get_cells -of_objects $load]
                set library_cell [get_lib_cells -of_objects $cell]
                set pin_name [get_property $load lib_pin_name]
                set master [get_property $library_cell name]
                set passes [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
                if {[string match sg13g2_slgcp* $master] && $pin_name eq "CLK"} {
                    set passes 1
                }
                if {[string match sg13g2_mux* $master] && [string match A* $pin_name]} {
                    set passes 1
                }
                if {$passes} {
                    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                        lappend pins $output
                        lappend queue [get_nets -quiet -of_objects $output]
                    }
                }
            }
        }
    }
    return $pins
}

run_check $check {
    read_kit [list $corner]
    set block [read_design [required_env DEF] stroke_gen]
    read_sdc [required_file [required_env SDC_FILE]]
    load_parasitics [list $corner]
    set_propagated_clock [all_clocks]

    set results {}
    dict for {clock limit} $clock_path_limits {
        set worst 0.0
        set worst_pin ""
        set over 0
        set pins [clock_network_pins $block [get_clocks $clock]]
        if {[llength $pins] == 0} {
            error "no clock tree pins found for $clock"
        }
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit} {
                incr over
            }
        }
        puts [format "SLEW %s %s %s limit %.4f worst %.4f at %s, %d of %d pins over" \
            $mode $corner $clock $limit $worst $worst_pin $over [llength $pins]]
    }
}
exit 0
