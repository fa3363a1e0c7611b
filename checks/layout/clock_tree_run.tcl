source [file join [file dirname [info script]] .. support.tcl]

set check clock_tree
set here [file dirname [file normalize [info script]]]
set corners {slow fast}

# TARGETS
# CLOCK_TARGETS holds "clock corner skew insertion" groups in ns, from the
# floorplan notes (Clock tree). MACRO_TARGETS, where given, holds "clock
# corner skew latest" groups for SRAM clock pins on an early branch of their
# own. Those pins then leave the register group and are judged apart.
run_check $check {
    set targets {}
    foreach {clock corner skew insertion} [required_env CLOCK_TARGETS] {
        dict set targets $clock $corner [list $skew $insertion]
    }
    set macro_targets {}
    set macro_groups [expr {[info exists env(MACRO_TARGETS)] ? [string trim $env(MACRO_TARGETS)] : ""}]
    if {[llength $macro_groups] % 4 != 0} {
        error "MACRO_TARGETS must hold groups of clock, corner, skew and latest arrival"
    }
    foreach {clock corner skew latest} $macro_groups {
        dict set macro_targets $clock $corner [list $skew $latest]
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

    # GROUPS
    set trees {}
    set groups {}
    foreach line $results {
        regexp {^TREE (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\S+) (\S+)$} $line -> clock corner group wires least most sinks first last
        if {$group eq "all"} {
            lappend trees [list $clock $corner $wires]
        }
        dict set groups $clock $corner $group [list $least $most $sinks $first $last]
    }
    dict for {clock by_corner} $macro_targets {
        foreach corner [dict keys $by_corner] {
            if {![dict exists $groups $clock $corner macros]} {
                error "no SRAM clock pins of $clock at $corner"
            }
            if {![dict exists $groups $clock $corner registers]} {
                error "no registers of $clock at $corner besides the SRAMs"
            }
        }
    }
}

set passed 1
set parts {}
foreach tree $trees {
    lassign $tree clock corner wires
    if {![dict exists $targets $clock $corner]} {
        finish_check $check 0 "cannot run: no target for $clock at $corner"
    }
    lassign [dict get $targets $clock $corner] skew_target insertion_target
    set split [dict exists $macro_targets $clock $corner]
    lassign [dict get $groups $clock $corner [expr {$split ? "registers" : "all"}]] least most sinks first last
    set skew [expr {$most - $least}]
    set over [expr {$skew > $skew_target || $most > $insertion_target}]
    if {$over} {
        set passed 0
    }
    set part [format "%s %s (%s wires) %sinsertion %.3f to %.3f ns (at most %.2f), skew %.3f ns (at most %.2f), %d sinks%s" \
        $clock $corner $wires [expr {$split ? "registers " : ""}] $least $most $insertion_target \
        $skew $skew_target $sinks [expr {$over ? ", earliest $first, latest $last" : ""}]]

    # SRAM branch
    if {$split} {
        set register_least $least
        lassign [dict get $macro_targets $clock $corner] skew_target latest_target
        lassign [dict get $groups $clock $corner macros] least most sinks first last
        set skew [expr {$most - $least}]
        set over [expr {$skew > $skew_target || $most > $latest_target}]
        if {$over} {
            set passed 0
        }
        append part [format ", SRAM A_CLK arrival %.3f to %.3f ns (at most %.2f), skew %.3f ns (at most %.2f), %d pins%s, earliest register %.3f ns after the latest SRAM" \
            $least $most $latest_target $skew $skew_target $sinks \
            [expr {$over ? ", earliest $first, latest $last" : ""}] [expr {$register_least - $most}]]
    }
    lappend parts $part
}
finish_check $check $passed [join $parts {; }]
