source [file join [file dirname [info script]] .. support.tcl]

set check clock_tree_slew
set here [file dirname [file normalize [info script]]]
set corners {slow fast}

# Lines of an SDC that set a clock-path slew limit, comments left out.
proc clock_path_limits {path} {
    set text [string map [list "\\\n" " "] [read_text $path]]
    set found {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string match #* $line]} {
            continue
        }
        if {[regexp {^set_max_transition\M} $line] && [regexp -- {-clock_path\M} $line]} {
            lappend found $line
        }
    }
    return $found
}

run_check $check {
    set limited {}
    foreach path [required_env SDC_FILES] {
        if {[llength [clock_path_limits [required_file $path]]] > 0} {
            lappend limited $path
        }
    }
}
if {[llength $limited] == 0} {
    finish_check $check 1 "note: no set_max_transition -clock_path in [join $::env(SDC_FILES) {, }], so no clock-path slew limit to measure"
}

run_check $check {
    set out_dir [required_env OUT_DIR]
    required_file [required_env DEF]
    set results {}
    foreach {mode sdc} [string map {= " "} [required_env MODES]] {
        foreach corner $corners {
            set log $out_dir/slew_${mode}_$corner.log
            set command "MODE=$mode CORNER=$corner SDC_FILE=$sdc [required_env OPENROAD] $here/clock_slew.tcl"
            if {[run_logged $log $command] != 0} {
                set line [check_line_of $log]
                error [expr {$line ne "" ? [string range $line 6 end] : "slew report stopped, see $log"}]
            }
            lappend results {*}[regexp -all -inline -line {^SLEW .*$} [read_text $log]]
        }
    }
    if {[llength $results] == 0} {
        error "limits in [join $limited {, }] matched no clock"
    }
}

set over 0
set parts {}
foreach line $results {
    regexp {^SLEW (\S+) (\S+) (\S+) limit (\S+) worst (\S+) at (\S*), (\d+) of (\d+) pins over} \
        $line -> mode corner clock limit worst pin count pins
    incr over $count
    lappend parts [format "%s %s %s worst %.0f ps of %.0f at %s (%d of %d pins over)" \
        $mode $corner $clock [expr {1000 * $worst}] [expr {1000 * $limit}] $pin $count $pins]
}
finish_check $check [expr {$over == 0}] [join $parts {; }]
