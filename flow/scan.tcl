# SCAN REPLACEMENT
# Each flop is rebuilt as its scan twin under the same name and nets. The
# cells differ in their pins, so the master cannot simply be swapped.
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc replace_scan_flops {} {
    global scan_twin
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_twin $plain]} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $scan_enable
        incr count
    }
    puts "SCAN $count flops replaced by scan flops"
}

# CHAINS
# Chain 0 holds the clk_cfg flops, chains 1 to 7 the clk_core flops in seven
# strips of equal count from west to east. Each chain is ordered by nearest
# neighbour from its scan input.
proc scan_flops_of {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_by_neighbour {flops start} {
    set left {}
    foreach flop $flops {
        dict set left $flop [centre $flop]
    }
    lassign $start x y
    set order {}
    while {[dict size $left]} {
        set best ""
        set best_distance Inf
        dict for {flop point} $left {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        lappend order $best
        lassign [dict get $left $best] x y
        dict unset left $best
    }
    return $order
}

# A synchronizer's first stage must not drive a scan output, since that adds
# a path from a possibly metastable flop out of the block.
proc move_first_stage_off_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
        error "scan chain of synchronizer first stages only"
    }
    set last [lindex $order $index]
    concat [lreplace $order $index $index] [list $last]
}

proc flop_output_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# The RTL ties each scan output low through a buffer; that tie and buffer go,
# and the output is joined to the last flop of its chain.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} break
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc stitch_chain {index flops} {
    set block [ord::get_db_block]
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set order [order_by_neighbour $flops [centre $scan_in]]
    set order [move_first_stage_off_end $order]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach flop $order {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [flop_output_net $flop]
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_drivers $tied
    puts [format "SCAN chain %d: %d flops" $index [llength $order]]
    return [llength $order]
}

proc stitch_scan_chains {} {
    set cfg_flops  [scan_flops_of clk_cfg]
    set core_flops [scan_flops_of clk_core]
    set all_scan 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr all_scan
        }
    }
    if {[llength $cfg_flops] + [llength $core_flops] != $all_scan} {
        error "scan flops on neither clock or on both: $all_scan flops, [llength $cfg_flops] on clk_cfg, [llength $core_flops] on clk_core"
    }

    stitch_chain 0 $cfg_flops

    set by_x [lsort -integer -index 1 [lmap flop $core_flops { list $flop [lindex [centre $flop] 0] }]]
    set strips 7
    set total [llength $by_x]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $total / $strips}]
        set last  [expr {($strip + 1) * $total / $strips - 1}]
        stitch_chain [expr {$strip + 1}] [lmap pair [lrange $by_x $first $last] { lindex $pair 0 }]
    }
}

# SCAN ENABLE TREE
# scan_en is static in each mode, so its tree is planned for fanout alone.
# Its loads (the scan flops' SCE pins, the clock gates' test enables and the
# SRAM enable logic) are taken in Z order over the die and joined eight at a
# time to a buffer at their centre, then those buffers eight at a time, up
# to a single buffer at the port. With the kit's fanout limit of 8 that is
# the fewest levels. The tree is marked dont_touch, because the repair
# steps otherwise take it apart and string it out again in over 20 levels.
set scan_enable_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc z_order_key {x y} {
    set key 0
    for {set bit 0} {$bit < 16} {incr bit} {
        set key [expr {$key | ((($x >> $bit) & 1) << (2 * $bit)) | ((($y >> $bit) & 1) << (2 * $bit + 1))}]
    }
    return $key
}

proc build_scan_enable_tree {} {
    global scan_enable_masters
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net [[$block findBTerm scan_en] getNet]
    set fanout 8
    set grid [dbu 10.0]

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm [centre [$iterm getInst]]]
        }
    }

    set level 0
    set total 0
    set tree {}
    while {[llength $loads] > 1} {
        set keyed [lmap load $loads {
            lassign [lindex $load 1] x y
            list [z_order_key [expr {$x / $grid}] [expr {$y / $grid}]] $load
        }]
        set ordered [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
        set master [$db findMaster [lindex $scan_enable_masters [expr {min($level, 2)}]]]
        set next {}
        for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
            set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign [lindex $load 1] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set name "scan_en_buffer_${level}_[llength $next]"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block "scan_en_net_${level}_[llength $next]"]
            lappend tree $buffer $output
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $output
            }
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $output
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $net
                    set input $iterm
                }
            }
            lappend next [list $input [list $x $y]]
        }
        incr total [llength $next]
        puts "SCAN scan_en level $level: [llength $next] buffers ([$master getName])"
        set loads $next
        incr level
    }
    foreach object $tree {
        $object setDoNotTouch 1
    }
    puts "SCAN scan_en tree built: $total buffers in $level levels"
}

# SCAN ENABLE REPORT
# scan_en reaches every scan flop and clock gate. Its tree is followed
# through buffers and inverters and reported, and a net of more than eight
# loads, the kit's fanout limit, stops the stage.
proc report_scan_enable_tree {} {
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    set level 0
    set buffers 0
    set sinks 0
    set widest 0
    set nets [list $net]
    while {[llength $nets]} {
        set next_nets {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_nets [$output getNet]
                        }
                    }
                } else {
                    incr sinks
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $next_nets
        if {[llength $nets]} { incr level }
    }
    puts "SCAN scan_en tree: $sinks sinks, $buffers buffers in $level levels, at most $widest loads a net"
    if {$widest > 8} {
        error "scan_en tree has a net of $widest loads"
    }
}
