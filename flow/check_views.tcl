set usage "usage: tclsh check_views.tcl lef FILE netlist FILE power_netlist FILE liberty FILES shift_liberty FILES sdc FILES supply_layer LAYER others FILES"
if {[llength $argv] % 2 || [catch {dict create {*}$argv} views]} {
    puts stderr $usage
    exit 2
}
foreach key {lef netlist power_netlist liberty shift_liberty sdc supply_layer others} {
    if {![dict exists $views $key]} {
        puts stderr $usage
        exit 2
    }
}
set lef [dict get $views lef]
set netlist [dict get $views netlist]
set power_netlist [dict get $views power_netlist]
set liberty_files [dict get $views liberty]
set shift_liberty_files [dict get $views shift_liberty]
set sdc_files [dict get $views sdc]

proc fail {faults} {
    foreach fault $faults {
        puts "views: FAIL $fault"
    }
    exit 1
}

# PRESENCE
set files [lsort -unique [concat [list $lef $netlist $power_netlist] $liberty_files $shift_liberty_files $sdc_files [dict get $views others]]]
set faults {}
foreach file $files {
    if {![file isfile $file]} {
        lappend faults "$file is missing"
    } elseif {[file size $file] == 0} {
        lappend faults "$file is empty"
    }
}
foreach file $shift_liberty_files {
    if {$file ni $liberty_files} {
        lappend faults "$file is a shift model but not among the models whose pins are compared"
    }
}
if {![llength $sdc_files]} {
    lappend faults "no hand-off constraints are named"
}
if {[llength $faults]} {
    fail $faults
}

# LEF PINS
# Each pin of the macro with its direction, use and port layers.
set channel [open $lef]
set cell ""
set pin ""
set lef_pins {}
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
        MACRO {
            set cell [lindex $words 1]
        }
        PIN {
            set pin [lindex $words 1]
            dict set lef_pins $pin [dict create direction "" use signal layers {}]
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
        DIRECTION - USE {
            if {$pin ne ""} {
                dict set lef_pins $pin [string tolower [lindex $words 0]] [string tolower [lindex $words 1]]
            }
        }
        LAYER {
            if {$pin ne ""} {
                dict set lef_pins $pin layers [lsort -unique [concat [dict get $lef_pins $pin layers] [lindex $words 1]]]
            }
        }
    }
}
close $channel
set cells [dict create $lef $cell]

# NETLIST PORTS
# Ports are declared ahead of the first wire, buses bit by bit.
proc netlist_ports {path cells_name} {
    upvar $cells_name cells
    set channel [open $path]
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+(\S+)} $line -> module]} {
            dict set cells $path $module
        } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
            if {$msb eq ""} {
                dict set ports $name $direction
                continue
            }
            set step [expr {$msb >= $lsb ? -1 : 1}]
            for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
                dict set ports "$name\[$bit\]" $direction
            }
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $channel
    return $ports
}

# LIBERTY PINS
# Supply pins (pg_pin) count as inout, as in the netlist.
proc liberty_pins {path cells_name} {
    upvar $cells_name cells
    set channel [open $path]
    set pins {}
    set pin ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> name]} {
            dict set cells $path $name
        } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")\s]+)} $line -> name]} {
            dict set pins $name inout
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin]} {
            continue
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin $direction
            set pin ""
        }
    }
    close $channel
    return $pins
}

# Differences between two {name direction} lists, named after their files.
proc compare {name pins reference_name reference} {
    set missing {}
    set turned {}
    dict for {port direction} $reference {
        if {![dict exists $pins $port]} {
            lappend missing $port
        } elseif {[dict get $pins $port] ne $direction} {
            lappend turned $port
        }
    }
    set extra [lsort [dict keys [dict remove $pins {*}[dict keys $reference]]]]
    set name [file tail $name]
    set reference_name [file tail $reference_name]
    set faults {}
    if {[llength $missing]} {
        lappend faults "$name lacks pins of $reference_name ([llength $missing]): [lrange $missing 0 9]"
    }
    if {[llength $extra]} {
        lappend faults "$name has pins that $reference_name lacks ([llength $extra]): [lrange $extra 0 9]"
    }
    if {[llength $turned]} {
        lappend faults "$name gives pins another direction than $reference_name ([llength $turned]): [lrange $turned 0 9]"
    }
    return $faults
}

# COMPARISON
set lef_all [dict map {pin facts} $lef_pins { dict get $facts direction }]
set lef_signals [dict filter $lef_all script {pin direction} { expr {[dict get $lef_pins $pin use] eq "signal"} }]
set faults [concat \
    [compare $lef $lef_all $power_netlist [netlist_ports $power_netlist cells]] \
    [compare $lef $lef_signals $netlist [netlist_ports $netlist cells]]]
foreach file $liberty_files {
    lappend faults {*}[compare $file [liberty_pins $file cells] $lef $lef_all]
}

# BLOCK NAME
if {[llength [lsort -unique [dict values $cells]]] != 1 || [dict size $cells] != 3 + [llength $liberty_files]} {
    lappend faults "the views do not all name the block alike: $cells"
}

# SUPPLY PINS
set supply_layer [dict get $views supply_layer]
set supplies [dict keys [dict filter $lef_pins script {pin facts} { expr {[dict get $facts use] in {power ground}} }]]
if {![llength $supplies]} {
    lappend faults "[file tail $lef] has no supply pin"
}
foreach pin $supplies {
    if {[dict get $lef_pins $pin layers] ne [list $supply_layer]} {
        lappend faults "[file tail $lef] puts supply pin $pin on [dict get $lef_pins $pin layers], not on $supply_layer alone"
    }
}

# SCAN ARCS
# The shift models must time every scan port, scan_en included.
proc pin_arcs {path} {
    set channel [open $path]
    set arcs {}
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(?:pg_)?pin\s*\(\s*"?([^")\s]+)} $line -> name]} {
            set pin $name
            dict incr arcs $pin 0
        } elseif {[regexp {^\s*(bus|cell)\s*\(} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*timing\s*\(} $line]} {
            dict incr arcs $pin
        }
    }
    close $channel
    return $arcs
}

foreach file $shift_liberty_files {
    set scan_pins [dict filter [pin_arcs $file] key scan_*]
    set bare [dict keys [dict filter $scan_pins value 0]]
    if {![dict size $scan_pins]} {
        lappend faults "[file tail $file] has no scan pins"
    } elseif {[llength $bare]} {
        lappend faults "[file tail $file] gives no arcs to scan pins ([llength $bare]): [lrange $bare 0 9]"
    }
}

# HAND-OFF CONSTRAINTS
# Each file runs in a safe interpreter that knows the constraint commands
# and nothing else, so one that sources, opens or runs a file, or calls a
# helper that it does not define itself, is refused. Port delays must name
# their clock and no reference pin inside the block.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_propagated_clock set_timing_derate
    set_case_analysis set_driving_cell set_drive set_input_transition set_load
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout set_units current_design group_path
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers
}

proc sdc_command {file name args} {
    global sdc_calls sdc_faults
    dict incr sdc_calls $name
    if {$name in {set_input_delay set_output_delay}} {
        if {"-reference_pin" in $args} {
            lappend sdc_faults "$name refers to a pin inside the block"
        }
        if {"-clock" ni $args} {
            lappend sdc_faults "$name names no clock"
        }
    }
    return "$name [join $args]"
}

foreach file $sdc_files {
    set sdc_calls {}
    set sdc_faults {}
    set channel [open $file]
    set text [read $channel]
    close $channel
    set safe [interp create -safe]
    foreach command {package interp gets read} {
        $safe hide $command
    }
    foreach command $sdc_commands {
        $safe alias $command sdc_command $file $command
    }
    if {[catch {$safe eval $text} message]} {
        lappend faults "[file tail $file] is not self-contained: $message"
    } else {
        foreach needed {create_clock set_input_delay set_output_delay} {
            if {![dict exists $sdc_calls $needed]} {
                lappend faults "[file tail $file] has no $needed"
            }
        }
        foreach fault [lsort -unique $sdc_faults] {
            lappend faults "[file tail $file]: $fault"
        }
    }
    interp delete $safe
}

if {[llength $faults]} {
    fail $faults
}
puts "views: [llength $files] files present, and the LEF, both netlists and [llength $liberty_files] Liberty models agree on [dict size $lef_all] pins ([join $supplies { and }] on $supply_layer)"
puts "views: [llength $shift_liberty_files] shift models time every scan port, and [llength $sdc_files] hand-off constraint files run on constraint commands alone"
