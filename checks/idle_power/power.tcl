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
    read_kit typ
    set block [read_design [required_env DEF] stroke_gen]
    read_sdc [required_file [required_env SDC_FILE]]

    set wires [load_parasitics typ]

    set scope [required_env VCD_SCOPE]
    set results {}
    foreach window {full idle} {
        read_vcd -scope $scope [required_file [required_env VCD_[string toupper $window]]]
        set annotation [file join [required_env OUT_DIR] annotation_$window.txt]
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
        puts [format "POWER %s standard cells %.4f mW, SRAMs %.4f mW, %.1f %% of pins annotated, %s wires" \
            $window $cells $macros [expr {100 * $coverage}] $wires]
        dict set results $window [list $cells $macros]
        report_power > [file join [required_env OUT_DIR] power_$window.txt]
    }
}
exit 0
