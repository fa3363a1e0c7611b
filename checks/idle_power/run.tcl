source [file join [file dirname [info script]] .. support.tcl]
package require json

set check idle_power_ratio
set limit 0.15
set here [file dirname [file normalize [info script]]]

proc design_value {design args} {
    if {![dict exists $design {*}$args]} {
        return {}
    }
    set found [dict get $design {*}$args]
    expr {$found eq "null" ? {} : $found}
}

proc figures_of {log} {
    set figures {}
    foreach {line name value} [regexp -all -inline -line {^FIGURE (\S+) (\S+)\s*$} [read_text $log]] {
        dict set figures $name $value
    }
    return $figures
}

run_check $check {
    set out_dir [required_env OUT_DIR]
    set def [required_file [required_env DEF]]
    file mkdir $out_dir

    # PARASITICS
    foreach corner {typ slow} {
        required_file [required_env SPEF_[string toupper $corner]]
    }

    # NETLIST
    set netlist $out_dir/netlist.v
    set log $out_dir/netlist.log
    if {[run_logged $log "NETLIST=$netlist [required_env OPENROAD] $here/../write_netlist.tcl"] != 0} {
        error "netlist from $def not written, see $log"
    }

    # TESTBENCH FILES
    set design [json::json2dict [read_text [required_file [required_env DESIGN_JSON]]]]
    set files [list +define+FUNCTIONAL +define+BENCH_TOP=[design_value $design bench top]]
    foreach folder [concat [design_value $design inc] [design_value $design bench inc]] {
        lappend files +incdir+$folder
    }
    foreach define [concat [design_value $design defines] [design_value $design bench defines]] {
        lappend files +define+$define
    }
    lappend files {*}[kit_models] $netlist {*}[design_value $design bench files] $here/power_window.sv
    write_text $out_dir/sim.f [join $files \n]\n

    set workload ""
    foreach run [design_value $design bench plusargs] {
        if {[string match *test=workload* $run]} {
            set workload $run
            break
        }
    }
    if {$workload eq ""} {
        error "design.json names no workload run"
    }
    set period [design_value [lindex [design_value $design clocks] 0] period_ns]
    set command "[required_env SIM_COMMAND] $workload +period_ns=$period"

    # WINDOWS
    # The whole run gives the windows that the testbench marks; each window
    # is then dumped in a run of its own that ends with it.
    set log $out_dir/workload.log
    set status [run_logged $log $command]
    set text [read_text $log]
    if {$status != 0 || ![regexp -line {^BENCH PASS$} $text] || [regexp {BENCH FAIL} $text]} {
        error "workload fails on the netlist (status $status), see $log"
    }
    set figures [figures_of $log]
    foreach name {full_load_start_ns full_load_end_ns idle_start_ns idle_end_ns} {
        if {![dict exists $figures $name]} {
            error "workload printed no FIGURE $name, see $log"
        }
    }
    set windows [dict create \
        full [list [dict get $figures full_load_start_ns] [dict get $figures full_load_end_ns]] \
        idle [list [dict get $figures idle_start_ns] [dict get $figures idle_end_ns]]]

    foreach window {full idle} {
        lassign [dict get $windows $window] from to
        if {!($to > $from)} {
            error "empty $window window $from to $to ns"
        }
        set vcd $out_dir/$window.vcd
        file delete $vcd
        set log $out_dir/$window.log
        set status [run_logged $log "$command +window_from_ns=$from +window_to_ns=$to +window_vcd=$vcd"]
        if {$status != 0 || ![regexp -line {^WINDOW \S+ \S+ ns dumped} [read_text $log]] || ![file exists $vcd]} {
            error "$window window not dumped (status $status), see $log"
        }
        set ::env(VCD_[string toupper $window]) $vcd
    }

    # POWER
    # Each corner in a session of its own, on the extracted parasitics: the
    # typical one is judged, the slow one is the second figure.
    set ::env(VCD_SCOPE) power_window/bench/dut
    set power {}
    foreach corner {typ slow} {
        set log $out_dir/power_$corner.log
        if {[run_logged $log "POWER_CORNER=$corner [required_env OPENROAD] $here/power.tcl"] != 0} {
            set line [check_line_of $log]
            error [expr {$line ne "" ? [string range $line 6 end] : "power analysis stopped, see $log"}]
        }
        foreach {line window cells macros} [regexp -all -inline -line \
                "^POWER $corner (\\w+) standard cells (\\S+) mW, SRAMs (\\S+) mW," [read_text $log]] {
            dict set power $corner $window [list $cells $macros]
        }
        foreach window {full idle} {
            if {![dict exists $power $corner $window]} {
                error "no $window power figure at $corner in $log"
            }
        }
    }

    # The dumps run to gigabytes and are made again on every run.
    file delete $::env(VCD_FULL) $::env(VCD_IDLE)
}

set ratio {}
foreach corner {typ slow} {
    set full_cells [lindex [dict get $power $corner full] 0]
    set idle_cells [lindex [dict get $power $corner idle] 0]
    if {!($full_cells > 0)} {
        finish_check $check 0 "no standard-cell power at full load at $corner, see $out_dir/power_$corner.log"
    }
    dict set ratio $corner [expr {$idle_cells / $full_cells}]
}
lassign [dict get $power typ full] full_cells full_macros
lassign [dict get $power typ idle] idle_cells idle_macros
lassign [dict get $power slow full] slow_full_cells
lassign [dict get $power slow idle] slow_idle_cells
lassign [dict get $windows full] full_from full_to
lassign [dict get $windows idle] idle_from idle_to
set figure [format "%.3f of full load (at most %.2f): standard cells %.3f mW idle (%s to %s ns), %.3f mW full load (%s to %s ns), typical corner; slow corner %.3f (%.3f and %.3f mW); SRAMs apart %.3f and %.3f mW; %s with extracted wires" \
    [dict get $ratio typ] $limit $idle_cells $idle_from $idle_to $full_cells $full_from $full_to \
    [dict get $ratio slow] $slow_idle_cells $slow_full_cells $idle_macros $full_macros [file tail $def]]
finish_check $check [expr {[dict get $ratio typ] <= $limit}] $figure
