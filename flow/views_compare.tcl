set views $::env(VIEWS_DIR)
set work [file join $::env(VIEWS_WORK) compare]
file mkdir $work
set ports {{reg_wdata[0]} in {dac_x[0]} out {scan_in[1]} in {scan_out[1]} out}

# WRAPPER
# The block's ports, taken from the final netlist, around one instance of
# the model.
set channel [open $::env(VIEW_NETLIST)]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
}
close $channel
set wrapper [file join $work stroke_gen_wrapper.v]
set channel [open $wrapper w]
puts $channel "module stroke_gen_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  stroke_gen u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel

# SESSIONS
proc arcs {log environment} {
    set command [list env {*}$environment {*}$::env(VIEW_STA) [file join [file dirname [info script]] views_arcs.tcl]]
    if {[catch {exec {*}$command > $log 2>@1} message]} {
        error "timing session failed, see $log"
    }
    set found {}
    set channel [open $log]
    foreach {line port check slack} [regexp -all -inline -line {^ARC (\S+) (\w+) (\S+)$} [read $channel]] {
        dict set found $port $check $slack
    }
    close $channel
    return $found
}

puts [format "%-6s %-16s %-13s %-6s %9s %9s %9s" mode corner port check layout model difference]
set status 0
foreach corner $::env(VIEW_CORNERS) {
    set libraries $::env(${corner}_LIBS)
    foreach {mode model} [list func stroke_gen_$corner.lib shift stroke_gen_shift_$corner.lib] {
        set sdc [file join $views stroke_gen_${mode}_$corner.sdc]
        set mode_ports $ports
        if {$mode eq "shift"} {
            lappend mode_ports scan_en in
        }
        set common [list VIEW_LIBS=$libraries VIEW_SDC=$sdc VIEW_PORTS=$mode_ports \
            VIEW_FREE_SCAN_EN=[expr {$mode eq "shift"}]]
        set flat [arcs [file join $work ${mode}_${corner}_flat.log] [concat $common \
            VIEW_CONTEXT=flat VIEW_NETLIST=$::env(VIEW_NETLIST) VIEW_SPEF=[file join $views stroke_gen_$corner.spef]]]
        set modeled [arcs [file join $work ${mode}_${corner}_model.log] [concat $common \
            VIEW_CONTEXT=model VIEW_MODEL=[file join $views $model] VIEW_WRAPPER=$wrapper]]
        foreach {port direction} $mode_ports {
            foreach check {setup hold} {
                set layout none
                set timed none
                if {[dict exists $flat $port $check]} {
                    set layout [dict get $flat $port $check]
                }
                if {[dict exists $modeled $port $check]} {
                    set timed [dict get $modeled $port $check]
                }
                set difference -
                if {[string is double -strict $layout] && [string is double -strict $timed]} {
                    set difference [format %+.3f [expr {$timed - $layout}]]
                } elseif {$layout ne $timed} {
                    set status 1
                }
                puts [format "%-6s %-16s %-13s %-6s %9s %9s %9s" $mode $corner $port $check $layout $timed $difference]
            }
        }
    }
}
exit $status
