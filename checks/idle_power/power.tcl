source [file join [file dirname [info script]] .. netlist.tcl]

set check idle_power_ratio

proc standard_cell_mw {} {
    set power [sta::design_power [sta::cmd_scene]]
    set total [lindex $power 3]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    list [expr {1e3 * ($total - $macro - $pad)}] [expr {1e3 * $macro}]
}

run_check $check {
    set corner [required_env POWER_CORNER]
    read_kit $corner
    set block [read_design [required_env DEF] stroke_gen]
    read_sdc [required_file [required_env SDC_FILE]]

    # PARASITICS
    # Only extracted wires count, and they must cover every driver, so a SPEF
    # of another layout is refused.
    set spef [required_file [required_env SPEF_[string toupper $corner]]]
    read_spef $spef
    set annotation [file join [required_env OUT_DIR] parasitics_$corner.txt]
    report_parasitic_annotation -report_unannotated > $annotation
    # An output pin on no net (an unused spare's) has no wire to extract, so
    # it is not counted.
    set kind ""
    set missing [dict create unannotated 0 {partially unannotated} 0]
    foreach line [split [read_text $annotation] \n] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
            continue
        }
        set name [string trim $line]
        if {$kind eq "" || $name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} continue
        dict incr missing $kind
    }
    if {![regexp -line {^Found \d+ unannotated drivers} [read_text $annotation]]} {
        error "no annotation report in $annotation"
    }
    dict for {kind count} $missing {
        if {$count > 0} {
            error "$count $kind drivers in [file tail $spef]"
        }
    }

    set scope [required_env VCD_SCOPE]
    foreach window {full idle} {
        read_vcd -scope $scope [required_file [required_env VCD_[string toupper $window]]]
        set annotation [file join [required_env OUT_DIR] annotation_${window}_$corner.txt]
        report_activity_annotation > $annotation
        set annotated 0
        set unannotated 0
        regexp -line {^vcd\s+(\d+)} [read_text $annotation] -> annotated
        regexp -line {^unannotated\s+(\d+)} [read_text $annotation] -> unannotated
        set coverage [expr {double($annotated) / max(1, $annotated + $unannotated)}]
        if {$coverage < 0.95} {
            error [format "activity of the %s window reaches %.1f %% of the pins" $window [expr {100 * $coverage}]]
        }
        lassign [standard_cell_mw] cells macros
        puts [format "POWER %s %s standard cells %.4f mW, SRAMs %.4f mW, %.1f %% of pins annotated, %s" \
            $corner $window $cells $macros [expr {100 * $coverage}] [file tail $spef]]
        report_power > [file join [required_env OUT_DIR] power_${window}_$corner.txt]

        # Each instance's power at the typical corner, for the power report.
        if {$corner eq "typ" && [info exists ::env(INSTANCE_POWER_DIR)] && $::env(INSTANCE_POWER_DIR) ne ""} {
            file mkdir $::env(INSTANCE_POWER_DIR)
            report_power -instances [get_cells *] -format json \
                > [file join $::env(INSTANCE_POWER_DIR) instances_${window}_$corner.json]
        }
    }
}
exit 0
