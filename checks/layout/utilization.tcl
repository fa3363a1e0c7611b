source [file join [file dirname [info script]] .. netlist.tcl]

set check utilization
set target 0.52
set band 0.02

proc master_area {master} {
    set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($scale * $scale)}
}

run_check $check {
    read_kit typ
    set block [read_design [required_env DEF] stroke_gen]

    lassign [core_size $block] core_width core_height
    set core_area [expr {$core_width * $core_height}]

    # PLACED CELLS
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            continue
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
        } else {
            set cell_area [expr {$cell_area + [master_area $master]}]
        }
    }

    # SYNTHESIZED CELLS
    # The starting utilization counts the synthesized netlist, before scan,
    # the clock tree and repairs add to it.
    set synth_area 0.0
    set synth_macro_area 0.0
    set netlist [open [required_file [required_env NETLIST]]]
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S} $line -> name]} {
            continue
        }
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "$name of the netlist is in no LEF"
        }
        if {[$master isBlock]} {
            set synth_macro_area [expr {$synth_macro_area + [master_area $master]}]
        } else {
            set synth_area [expr {$synth_area + [master_area $master]}]
        }
    }
    close $netlist
}

set placed [expr {($cell_area + $macro_area) / $core_area}]
set starting [expr {($synth_area + $synth_macro_area) / $core_area}]
set figure [format "starting %.1f %% (target %.0f +- %.0f): synthesized cells %.0f um2 and SRAMs %.0f um2 in a core of %.1f x %.1f um; placed %.1f %% with %.0f um2 of cells in %s" \
    [expr {100 * $starting}] [expr {100 * $target}] [expr {100 * $band}] $synth_area $synth_macro_area \
    $core_width $core_height [expr {100 * $placed}] $cell_area [file tail $::env(DEF)]]
finish_check $check [expr {abs($starting - $target) <= $band + 1e-9}] $figure
