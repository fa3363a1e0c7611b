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
        set shift [dict get $insertion $clock]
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
