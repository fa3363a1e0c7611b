# NEW PATHS
# Worst setup slack at the slow corner and hold slack at the fast corner of
# the paths through each new net.
proc report_blank_paths {} {
    global blank_new_nets
    puts [format "BLANK %-16s %10s %10s" net setup_slow hold_fast]
    foreach name $blank_new_nets {
        set slacks {}
        foreach {delay corner} {max slow min fast} {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner]
            if {[llength $paths] == 0} {
                lappend slacks none
            } else {
                lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
            }
        }
        puts [format "BLANK %-16s %10s %10s" $name {*}$slacks]
    }
    foreach {delay corner} {max slow min fast} {
        report_checks -through [get_nets $blank_new_nets] -path_delay $delay -corner $corner \
            -group_path_count 3 -digits 3 -fields {fanout cap slew}
    }
}
