set views $::env(VIEWS_DIR)
set work [file join $::env(VIEWS_WORK) ports]
file mkdir $work
set ports {frame_sync in {reg_wdata[0]} in {scan_in[1]} in {dac_x[0]} out {reg_rdata[0]} out {scan_out[1]} out}
set tolerance 0.001

# BLOCK CONSTRAINTS
# The block's constraints are read with the tree taken as built, so that the
# helper refers the port delays to a register on the final layout.
set block_sdc {}
foreach {mode source} $::env(VIEW_SOURCES) {
    set file [file join $work block_$mode.sdc]
    set channel [open $file w]
    puts $channel "set ::clock_tree_built 1"
    puts $channel "source [file normalize $source]"
    close $channel
    dict set block_sdc $mode $file
}

# SESSIONS
proc arcs {log environment} {
    set command [list env {*}$environment {*}$::env(VIEW_STA) [file join [file dirname [info script]] views_arcs.tcl]]
    if {[catch {exec {*}$command > $log 2>@1}]} {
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

puts [format "%-6s %-16s %-13s %-6s %9s %9s %9s" mode corner port check block hand-off difference]
set status 0
foreach corner $::env(VIEW_CORNERS) {
    set spef [file join $views stroke_gen_$corner.spef]
    foreach mode [dict keys $block_sdc] {
        set common [list VIEW_LIBS=$::env(${corner}_LIBS) VIEW_PORTS=$ports VIEW_FREE_SCAN_EN=0 \
            VIEW_CONTEXT=flat VIEW_NETLIST=$::env(VIEW_NETLIST) VIEW_SPEF=$spef]
        set block [arcs [file join $work ${mode}_${corner}_block.log] \
            [concat $common VIEW_SDC=[dict get $block_sdc $mode]]]
        set handoff [arcs [file join $work ${mode}_${corner}_handoff.log] \
            [concat $common VIEW_SDC=[file join $views stroke_gen_${mode}_$corner.sdc]]]
        foreach {port direction} $ports {
            foreach check {setup hold} {
                set own none
                set given none
                if {[dict exists $block $port $check]} {
                    set own [dict get $block $port $check]
                }
                if {[dict exists $handoff $port $check]} {
                    set given [dict get $handoff $port $check]
                }
                # A port that is untimed on either side fails too.
                set difference -
                set verdict FAIL
                if {[string is double -strict $own] && [string is double -strict $given]} {
                    set difference [format %+.3f [expr {$given - $own}]]
                    if {$given - $own <= $tolerance + 1e-9} {
                        set verdict ok
                    }
                }
                if {$verdict ne "ok"} {
                    set status 1
                }
                puts [format "%-6s %-16s %-13s %-6s %9s %9s %9s  %s" $mode $corner $port $check $own $given $difference $verdict]
            }
        }
    }
}
if {$status} {
    puts "views-ports: FAIL, a hand-off slack exceeds the block's by more than [expr {round($tolerance * 1000)}] ps"
} else {
    puts "views-ports: PASS"
}
exit $status
