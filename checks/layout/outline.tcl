source [file join [file dirname [info script]] .. netlist.tcl]

set check outline_aspect
set least 1.45
set most 1.6

run_check $check {
    read_kit typ
    set block [read_design [required_env DEF] stroke_gen]
    set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]

    set die [$block getDieArea]
    set die_width [expr {double([$die dx]) / $scale}]
    set die_height [expr {double([$die dy]) / $scale}]

    lassign [core_size $block] core_width core_height
}

set die_aspect [expr {$die_width / $die_height}]
set core_aspect [expr {$core_width / $core_height}]
set passed [expr {$die_aspect >= $least && $die_aspect <= $most && $core_aspect >= $least && $core_aspect <= $most}]
finish_check $check $passed [format "die %.2f x %.2f um, %.3f:1; core %.2f x %.2f um, %.3f:1 (%.2f to %.2f)" \
    $die_width $die_height $die_aspect $core_width $core_height $core_aspect $least $most]
