source [file join [file dirname [info script]] .. support.tcl]

set check [lindex $argv 0]
set here [file dirname [file normalize [info script]]]

run_check $check {
    set out_dir [required_env OUT_DIR]
    set design {}
    if {[info exists ::env(RTL_LIST)]} {
        foreach line [split [read_text [required_file $::env(RTL_LIST)]] \n] {
            if {[string trim $line] ne ""} {
                lappend design [string trim $line]
            }
        }
        set view RTL
    } else {
        lappend design [required_file [required_env NETLIST]]
        set view [file tail $::env(NETLIST)]
    }
    set period [required_env CORE_PERIOD_NS]
    if {![string is double -strict $period] || $period <= 0} {
        finish_check $check 0 "CORE_PERIOD_NS '$period' is not a period in ns"
    }
    write_text $out_dir/sim.f [join [list \
        +define+FUNCTIONAL +define+CORE_PERIOD_NS=$period {*}[kit_models] {*}$design $here/reset_x_tb.sv] \n]\n

    set log $out_dir/sim.log
    set status [run_logged $log [required_env SIM_COMMAND]]
    set text [read_text $log]
    set counts [regexp -inline -line {^RESETX samples .*$} $text]
    set passed [expr {$status == 0 && [regexp -line {^RESETX PASS} $text]}]
}

if {$counts eq ""} {
    finish_check $check 0 "simulation of $view stopped (status $status); see $log"
}
regexp {samples (\d+) clk_core (\d+) clk_cfg, unknown (\d+) clk_core (\d+) clk_cfg, data while idle (\d+)} \
    $counts -> core_samples cfg_samples core_unknown cfg_unknown idle_data
set window "over $core_samples clk_core cycles of $period ns and $cfg_samples clk_cfg cycles after both resets"
if {$passed} {
    finish_check $check 1 "$view: no unknown on dac_valid, dac_x, dac_y, dac_intensity, reg_ack, scan_out $window, and display data zero while dac_valid is low"
}
finish_check $check 0 "$view: $core_unknown clk_core and $cfg_unknown clk_cfg samples with unknown control outputs, $idle_data with display data while dac_valid is low, $window; see $log"
