source [file join [file dirname [info script]] .. support.tcl]

set check scan_shift
set here [file dirname [file normalize [info script]]]

run_check $check {
    set out_dir [required_env OUT_DIR]
    file mkdir $out_dir
    required_file [required_env DEF]

    # CHAINS
    set log $out_dir/chains.log
    if {[run_logged $log "[required_env OPENROAD] $here/chains.tcl"] != 0} {
        set line [check_line_of $log]
        if {$line eq ""} {
            error "chain trace stopped, see $log"
        }
        puts $line
        exit 1
    }
    set lengths [lrange [lindex [split [read_text $out_dir/chains.txt] \n] 0] 1 end]
    set flops 0
    foreach length $lengths {
        incr flops $length
    }
    set off_chain ""
    foreach line [split [read_text $out_dir/chains.txt] \n] {
        if {[lindex $line 0] eq "off_chain" && [lindex $line 1] > 0} {
            set off_chain "; [lindex $line 1] flops named [lindex $line 2] kept off the chains"
        }
    }

    # SHIFT
    write_text $out_dir/sim.f [join [list \
        +define+FUNCTIONAL +incdir+$out_dir {*}[kit_models] \
        $out_dir/netlist.v $here/scan_shift_tb.sv] \n]\n
    set log $out_dir/shift.log
    set status [run_logged $log [required_env SIM_COMMAND]]
    set text [read_text $log]
    set wrong [regexp -all -inline -line {^SHIFT chain (\d+) length \d+: .* wrong.*$} $text]
    set passed [expr {$status == 0 && [regexp -line {^SHIFT PASS} $text] && [llength $wrong] == 0}]
}

set range "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
if {$passed} {
    finish_check $check 1 "[llength $lengths] chains of $range flops ($flops flops), each pattern out after exactly its chain length$off_chain"
}
if {[llength $wrong] > 0} {
    set chains {}
    foreach {line chain} $wrong {
        lappend chains $chain
    }
    finish_check $check 0 "[llength $chains] of [llength $lengths] chains shift wrong (chain [join $chains {, }]), chains of $range flops; see $log"
}
finish_check $check 0 "shift simulation stopped (status $status); see $log"
