source [file join [file dirname [info script]] .. netlist.tcl]

set check clock_tree
set corners {slow fast}

run_check $check {
    read_kit $corners
    set block [read_design [required_env DEF] stroke_gen]
    read_sdc [required_file [required_env SDC_FILE]]
    set wires [load_parasitics $corners]
    set_propagated_clock [all_clocks]

    set out_dir [required_env OUT_DIR]
    set figures {}
    foreach corner $corners {
        set latency [file join $out_dir latency_$corner.txt]
        report_clock_latency -scenes $corner > $latency

        # Rising edges of each clock: least and greatest insertion delay at
        # the registers and SRAMs, whose difference is the skew.
        set clock ""
        set edge ""
        foreach line [split [read_text $latency] \n] {
            if {[regexp {^Clock (\S+)} $line -> clock]} {
                set edge ""
            } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
            } elseif {$edge eq "rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> least most]} {
                dict set figures $clock $corner insertion [list $least $most]
            }
        }
    }
    if {[dict size $figures] == 0} {
        error "no clock latency in the reports"
    }

    set parts {}
    dict for {clock by_corner} $figures {
        foreach corner $corners {
            if {![dict exists $by_corner $corner insertion]} {
                error "no latency of $clock at $corner"
            }
            lassign [dict get $by_corner $corner insertion] least most
            lappend parts [format "%s %s insertion %.3f to %.3f ns, skew %.3f ns" \
                $clock $corner $least $most [expr {$most - $least}]]
        }
    }
}
finish_check $check 1 "report only, $wires wires on [file tail $::env(DEF)]: [join $parts {; }]"
