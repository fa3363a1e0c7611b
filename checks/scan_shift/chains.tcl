source [file join [file dirname [info script]] .. netlist.tcl]

set check scan_shift
set chain_count 8

proc is_scan_flop {master} {
    expr {[$master findMTerm SCD] ne "NULL"}
}

proc is_latch {master} {
    string match sg13g2_dl?r* [$master getName]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    $iterm getNet
}

# Next stages seen from a net, through buffers and inverters: scan data pins,
# lockup latches and scan outputs, each with the inversion on the way.
proc next_stages {net inverted} {
    set found {}
    set queue [list $net $inverted]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inverted]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend found [list out $index $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $master]} {
                lappend found [list flop $inst $inverted]
            } elseif {$pin eq "D" && [is_latch $master]} {
                lappend found [list latch $inst $inverted]
            } else {
                switch [master_kind $master] {
                    buffer {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} {
                                lappend queue [$output getNet] $inverted
                            }
                        }
                    }
                    inverter {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} {
                                lappend queue [$output getNet] [expr {!$inverted}]
                            }
                        }
                    }
                }
            }
        }
    }
    return $found
}

proc follow_chain {block index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        error "no port scan_in\[$index\]"
    }
    set stages [next_stages [$port getNet] 0]
    set flops {}
    set roots {}
    while 1 {
        if {[llength $stages] != 1} {
            set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at its input"}]
            error "chain $index has [llength $stages] next stages $where"
        }
        lassign [lindex $stages 0] kind object inverted
        switch $kind {
            out {
                return [list [llength $flops] $inverted $object $flops [lsort -unique $roots]]
            }
            latch {
                set stages [next_stages [output_net $object Q] $inverted]
            }
            flop {
                if {[lsearch -exact $flops $object] >= 0} {
                    error "chain $index loops at [$object getName]"
                }
                lappend flops $object
                lappend roots [lindex [trace_clock [$object findITerm CLK]] 0]
                set stages [concat \
                    [next_stages [output_net $object Q] $inverted] \
                    [next_stages [output_net $object Q_N] [expr {!$inverted}]]]
            }
        }
    }
}

run_check $check {
    set out_dir [required_env OUT_DIR]
    read_kit typ
    set block [read_design [required_env DEF] stroke_gen]

    set lengths {}
    set inversions {}
    set problems {}
    array set in_chain {}
    for {set index 0} {$index < $chain_count} {incr index} {
        lassign [follow_chain $block $index] length inverted end flops roots
        foreach flop $flops {
            set in_chain($flop) $index
        }
        puts "chain $index: $length flops, [expr {$inverted ? "inverted" : "true"}], to scan_out\[$end\], clocks [join $roots {, }]"
        if {$end != $index} {
            lappend problems "chain $index ends at scan_out\[$end\]"
        }
        if {[llength $roots] != 1} {
            lappend problems "chain $index mixes clocks [join $roots {, }]"
        }
        if {$length == 0} {
            lappend problems "chain $index is empty"
        }
        lappend lengths $length
        lappend inversions $inverted
    }

    # Flops that a layout keeps off the chains on purpose (spare flops, tied
    # low) are named by a pattern and counted apart.
    set kept_off [expr {[info exists ::env(OFF_CHAIN)] ? $::env(OFF_CHAIN) : ""}]
    set outside {}
    set off_chain 0
    foreach flop [flop_insts $block] {
        if {![info exists in_chain($flop)]} {
            set name [string map {"\\" ""} [$flop getName]]
            if {$kept_off ne "" && [string match $kept_off $name]} {
                incr off_chain
                continue
            }
            lappend outside $name
        }
    }
    if {[llength $outside] > 0} {
        lappend problems "[llength $outside] flops in no chain, first [lindex [lsort $outside] 0]"
    }

    # TESTBENCH PARAMETERS
    set header [open [file join $out_dir chains.svh] w]
    puts $header "localparam int CHAIN_LENGTH \[$chain_count\] = '{[join $lengths {, }]};"
    puts $header "localparam bit CHAIN_INVERTED \[$chain_count\] = '{[join $inversions {, }]};"
    close $header

    set summary [open [file join $out_dir chains.txt] w]
    puts $summary "lengths [join $lengths { }]"
    puts $summary "flops [array size in_chain]"
    puts $summary "outside [llength $outside]"
    puts $summary "off_chain $off_chain $kept_off"
    foreach problem $problems {
        puts $summary "problem $problem"
    }
    close $summary

    write_sim_netlist [file join $out_dir netlist.v]
}

if {[llength $problems] > 0} {
    finish_check $check 0 "[join $problems {; }]"
}
puts "CHAINS traced: [join $lengths { }]"
exit 0
