source [file join [file dirname [info script]] netlist.tcl]

set check clock_gate_fraction
set limit 0.90

run_check $check {
    read_kit typ
    set block [read_design [required_env NETLIST] stroke_gen]

    set total 0
    set gated 0
    array set ungated {}
    foreach flop [flop_insts $block] {
        incr total
        set clock_pin [$flop findITerm CLK]
        if {$clock_pin eq "NULL"} {
            error "flop [$flop getName] has no CLK pin"
        }
        lassign [trace_clock $clock_pin] root gates stop
        if {$root ne "" && $gates > 0} {
            incr gated
        } else {
            set reason [expr {$root ne "" ? "ungated from $root" : "clock from $stop"}]
            set name [string map {"\\" ""} [$flop getName]]
            lappend ungated([module_of $name]) "$name ($reason)"
        }
    }
    if {$total == 0} {
        error "no flops in the netlist"
    }
}

# UNGATED FLOPS BY MODULE
foreach module [lsort [array names ungated]] {
    puts "ungated $module [llength $ungated($module)]"
    foreach line [lsort $ungated($module)] {
        puts "    $line"
    }
}

set fraction [expr {double($gated) / $total}]
set modules {}
foreach module [lsort [array names ungated]] {
    lappend modules "$module [llength $ungated($module)]"
}
set figure [format "%.3f of flops gated (%d of %d, at least %.2f)" $fraction $gated $total $limit]
if {[llength $modules] > 0} {
    append figure "; ungated: [join $modules {, }]"
}
finish_check $check [expr {$fraction >= $limit}] $figure
