source [file join [file dirname [info script]] .. support.tcl]

set check clock_tree
set here [file dirname [file normalize [info script]]]
set corners {slow fast}

# TARGETS
# CLOCK_TARGETS holds "clock corner skew insertion" groups in ns, from the
# floorplan notes (Clock tree).
run_check $check {
    set targets {}
    foreach {clock corner skew insertion} [required_env CLOCK_TARGETS] {
        dict set targets $clock $corner [list $skew $insertion]
    }
    set out_dir [required_env OUT_DIR]
    set results {}
    foreach corner $corners {
        set log $out_dir/tree_$corner.log
        if {[run_logged $log "CORNER=$corner [required_env OPENROAD] $here/clock_tree.tcl"] != 0} {
            set line [check_line_of $log]
            error [expr {$line ne "" ? [string range $line 6 end] : "clock tree report stopped, see $log"}]
        }
        lappend results {*}[regexp -all -inline -line {^TREE .*$} [read_text $log]]
    }
    if {[llength $results] == 0} {
        error "no clock reported"
    }
}

set passed 1
set parts {}
foreach line $results {
    regexp {^TREE (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\S+) (\S+)$} $line -> clock corner wires least most sinks first last
    if {![dict exists $targets $clock $corner]} {
        finish_check $check 0 "cannot run: no target for $clock at $corner"
    }
    lassign [dict get $targets $clock $corner] skew_target insertion_target
    set skew [expr {$most - $least}]
    set over [expr {$skew > $skew_target || $most > $insertion_target}]
    if {$over} {
        set passed 0
    }
    lappend parts [format "%s %s (%s wires) insertion %.3f to %.3f ns (at most %.2f), skew %.3f ns (at most %.2f), %d sinks%s" \
        $clock $corner $wires $least $most $insertion_target $skew $skew_target $sinks \
        [expr {$over ? ", earliest $first, latest $last" : ""}]]
}
finish_check $check $passed [join $parts {; }]
