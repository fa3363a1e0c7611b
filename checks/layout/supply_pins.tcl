source [file join [file dirname [info script]] .. netlist.tcl]

set check supply_pins_topmetal1
set layer TopMetal1

run_check $check {
    read_kit typ
    set block [read_design [required_env DEF] stroke_gen]

    set on_layer {}
    set strays {}
    set kinds {}
    foreach net [$block getNets] {
        set kind [$net getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        dict lappend kinds $kind [$net getName]
        dict set on_layer [$net getName] 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set box_layer [[$box getTechLayer] getName]
                    if {$box_layer eq $layer} {
                        dict incr on_layer [$net getName]
                    } else {
                        lappend strays "[$net getName] on $box_layer"
                    }
                }
            }
        }
    }
}

set problems {}
foreach kind {POWER GROUND} {
    if {![dict exists $kinds $kind]} {
        lappend problems "no [string tolower $kind] net"
    }
}
set counts {}
dict for {net count} $on_layer {
    lappend counts "$net $count"
    if {$count == 0} {
        lappend problems "$net has no pin on $layer"
    }
}
if {[llength $strays] > 0} {
    lappend problems "[llength $strays] pin shapes elsewhere ([join [lsort -unique $strays] {, }])"
}
if {[llength $problems] == 0} {
    finish_check $check 1 "supply pins on $layer only, shapes per net: [join $counts {, }]"
}
finish_check $check 0 "[join $problems {; }]; shapes on $layer per net: [join $counts {, }]"
