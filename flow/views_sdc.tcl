read_db $::env(FINAL_ODB)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_spef $::env(VIEW_SPEF)

# MEAN INSERTION DELAY
# The block's own constraints give it, midway between early and late
# arrival at the clock pins of the tree's registers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SOURCE_SDC)
set_propagated_clock [all_clocks]
set insertion {}
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    dict set insertion $clock [format %.3f [mean_clock_arrival $clock]]
    puts "mean insertion delay $clock [dict get $insertion $clock] ns"
}

# EARLY AND LATE ARRIVAL
# The block's constraints refer each port delay to the register nearest the
# mean, and the timer takes that register's late arrival for an input -max
# and its early one for an input -min, derates included. Those lie further
# from the mean than the 5 % derate alone, since the tree has an early to
# late spread of its own, so a restatement against the mean, or the mean
# scaled by 1.05 and 0.95, is looser. With VIEW_PORT_ARRIVAL=early_late the
# delays are restated against the earliest early and the latest late
# arrival of the registers whose midpoint lies within 1 ps of the nearest
# one's distance from the mean, because another timer may find another of
# them nearest.
set port_arrival mean
if {[info exists ::env(VIEW_PORT_ARRIVAL)] && $::env(VIEW_PORT_ARRIVAL) ne ""} {
    set port_arrival $::env(VIEW_PORT_ARRIVAL)
}
if {$port_arrival ni {mean early_late}} {
    error "VIEW_PORT_ARRIVAL is mean or early_late, not $port_arrival"
}
set early {}
set late {}
if {$port_arrival eq "early_late"} {
    foreach clock [dict keys $insertion] {
        set mean [mean_clock_arrival $clock]
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set low [get_property $pin arrival_min_rise]
            set high [get_property $pin arrival_max_rise]
            if {[string is double -strict $low] && [string is double -strict $high]} {
                lappend arrivals [list [expr {abs(($low + $high) / 2 - $mean)}] $low $high]
            }
        }
        if {![llength $arrivals]} {
            error "no register of $clock has a clock arrival"
        }
        set nearest [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]]
        set lows {}
        set highs {}
        foreach arrival $arrivals {
            lassign $arrival distance low high
            if {$distance <= $nearest + 0.001} {
                lappend lows $low
                lappend highs $high
            }
        }
        dict set early $clock [format %.3f [expr {floor([tcl::mathfunc::min {*}$lows] * 1000) / 1000}]]
        dict set late $clock [format %.3f [expr {ceil([tcl::mathfunc::max {*}$highs] * 1000) / 1000}]]
        puts "early and late arrival $clock [dict get $early $clock] to [dict get $late $clock] ns\
            ([llength $lows] registers within [format %.1f [expr {($nearest + 0.001) * 1000}]] ps of the mean)"
    }
}

# HAND-OFF CONSTRAINTS
# The block's constraints are copied line by line. The helper's source line
# and the comment above it go, and every port delay given against a mean
# clock arrival is restated against the clock pin.
set source_file [open $::env(VIEW_SOURCE_SDC)]
set lines [split [string trimright [read $source_file] \n] \n]
close $source_file

set clock_of {}
set written {}
set held {}
foreach line $lines {
    if {[regexp {^\s*#} $line]} {
        lappend held $line
        continue
    }
    if {[regexp {^\s*source\s} $line]} {
        set held {}
        if {$port_arrival eq "early_late"} {
            lappend written "# Port delays count from the clock pins. Each input delay carries the late"
            lappend written "# clock arrival (-max) or the early one (-min) at the registers nearest the"
            lappend written "# mean of the built tree at $::env(VIEW_CORNER), derates included, and each"
            lappend written "# output delay has the early one (-max) or the late one (-min) taken off:"
            dict for {clock time} $early {
                lappend written "#   $clock $time to [dict get $late $clock] ns"
            }
            continue
        }
        lappend written "# Port delays count from the clock pins. Each input delay carries the mean"
        lappend written "# insertion delay of the built tree at $::env(VIEW_CORNER), and each output"
        lappend written "# delay has it taken off:"
        dict for {clock delay} $insertion {
            lappend written "#   $clock $delay ns"
        }
        continue
    }
    lappend written {*}$held
    set held {}
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        if {![dict exists $insertion $clock]} {
            error "no insertion delay measured for $clock"
        }
        dict set clock_of $variable $clock
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+([-0-9.]+)\s+(.+)$} \
            $line -> indent command variable limit delay objects]} {
        if {![dict exists $clock_of $variable]} {
            error "\$$variable names no clock: $line"
        }
        set clock [dict get $clock_of $variable]
        # An output -max takes the early arrival and an output -min the late
        # one. The timer takes the late arrival for an output -max in the
        # block's constraints, so this is stricter there, but it holds
        # whichever edge a timer takes.
        if {$port_arrival eq "mean"} {
            set shift [dict get $insertion $clock]
        } elseif {"$command $limit" in {{set_input_delay -max} {set_output_delay -min}}} {
            set shift [dict get $late $clock]
        } else {
            set shift [dict get $early $clock]
        }
        if {$command eq "set_input_delay"} {
            set delay [format %.3f [expr {$delay + $shift}]]
        } else {
            set delay [format %.3f [expr {$delay - $shift}]]
        }
        set line "$indent$command -clock $clock $limit $delay $objects"
    }
    lappend written $line
}
lappend written {*}$held

set text [join $written \n]
foreach leftover {at_mean_arrival mean_clock_arrival clock_tree_built source} {
    if {[regexp -line "^\[^#\]*\\m$leftover\\M" $text found]} {
        error "hand-off constraints still hold: $found"
    }
}
if {[regexp -line {^[^#]*\{\*\}\$} $text found]} {
    error "hand-off constraints still hold: $found"
}

set output [open $::env(VIEW_SDC) w]
puts $output "# Written by flow/views_sdc.tcl from [file tail $::env(VIEW_SOURCE_SDC)] and the final layout ($::env(VIEW_CORNER)); not to be edited."
puts $output ""
puts $output $text
close $output
