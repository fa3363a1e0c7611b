# RESULT LINE
proc report_check {name passed figure} {
    puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $figure"
    flush stdout
}

proc finish_check {name passed figure} {
    report_check $name $passed $figure
    exit [expr {$passed ? 0 : 1}]
}

# Runs BODY and turns any Tcl or tool error into a failed check.
proc run_check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        puts stderr $message
        finish_check $name 0 "cannot run: [lindex [split $message \n] 0]"
    }
}

proc required_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc required_file {path} {
    if {![file readable $path]} {
        error "missing $path"
    }
    return $path
}

# TOOL RUNS
proc run_logged {log command} {
    file mkdir [file dirname $log]
    set status [catch {exec sh -c $command < /dev/null > $log 2>@1} message options]
    if {$status == 0} {
        return 0
    }
    set code [lindex [dict get $options -errorcode] 0]
    if {$code eq "CHILDSTATUS"} {
        return [lindex [dict get $options -errorcode] 2]
    }
    error "$command: $message"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc check_line_of {log} {
    foreach line [split [read_text $log] \n] {
        if {[string match "CHECK *" $line]} {
            return $line
        }
    }
    return ""
}

# KIT MODELS
proc sram_masters {} {
    if {[info exists ::env(SRAM_MASTERS)] && [string trim $::env(SRAM_MASTERS)] ne ""} {
        return $::env(SRAM_MASTERS)
    }
    return RM_IHPSG13_1P_512x32_c2_bm_bist
}

proc kit_models {} {
    set kit [required_env KIT]
    set models [list \
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
    foreach master [sram_masters] {
        lappend models $kit/sg13g2_sram/verilog/$master.v
    }
    return $models
}
