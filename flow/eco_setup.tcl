# NAMES
# Flattened names keep their brackets escaped in the database.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc scan_master {name} {
    set scan [regsub {^sg13g2_df} $name sg13g2_sdf]
    if {$scan ne $name && [[ord::get_db] findMaster $scan] ne "NULL"} {
        return $scan
    }
    return $name
}

proc write_list {path names} {
    set channel [open $path w]
    foreach name [lsort $names] {
        puts $channel $name
    }
    close $channel
}

proc read_list {path} {
    set channel [open $path]
    set names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    return $names
}

# PINS
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# UNUSED LOGIC
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        return 0
    }
    if {[string match clkbuf* [$inst getName]] || [string match sg13g2_antenna* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [signal_loads $net]] || [llength [$net getBTerms]]} {
                return 0
            }
        }
    }
    return 1
}

proc remove_unloaded {net_names} {
    global block
    set removed {}
    set queue $net_names
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [signal_loads $net]] || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {![removable $inst]} continue
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && [$iterm isInputSignal]} {
                    lappend queue [$input getName]
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# FANOUT
proc split_overloaded_nets {names added} {
    global block db
    set new [dict create]
    foreach name $added {
        dict set new $name 1
    }
    set buffers {}
    foreach name $names {
        set net [$block findNet $name]
        set loads [signal_loads $net]
        set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
        if {$count <= 8} continue
        set moving {}
        set staying {}
        foreach iterm $loads {
            if {[dict exists $new [[$iterm getInst] getName]]} {
                lappend moving $iterm
            } else {
                lappend staying $iterm
            }
        }
        # Base loads join the new buffers only where the buffers and the
        # base loads together would still break the limit.
        set groups [expr {([llength $moving] + 7) / 8}]
        while {[llength $staying] + [llength [$net getBTerms]] + $groups > 8} {
            set staying [lassign $staying first]
            lappend moving $first
            set groups [expr {([llength $moving] + 7) / 8}]
        }
        for {set first 0} {$first < [llength $moving]} {incr first 8} {
            set number [llength $buffers]
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_fanout_buf_$number]
            set output [odb::dbNet_create $block eco_fanout_net_$number]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            foreach iterm [lrange $moving $first [expr {$first + 7}]] {
                $iterm disconnect
                $iterm connect $output
            }
            lappend buffers [$buffer getName]
        }
        touch $net
        puts "ECO fanout: [$net getName] had $count loads, [llength $moving] now behind new buffers"
    }
    return $buffers
}

# PLACEMENT
# Three rounds, so that gates deep in a new cone follow the ones placed
# before them.
proc place_near_neighbours {names} {
    global block
    set placed [dict create]
    set core [$block getCoreArea]
    for {set round 0} {$round < 3} {incr round} {
        foreach name $names {
            set inst [$block findInst $name]
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    set known [dict exists $placed [$neighbour getName]]
                    if {!$known && ![$neighbour isPlaced]} continue
                    if {!$known && [lsearch -exact $names [$neighbour getName]] >= 0} continue
                    lassign [centre $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {![llength $xs]} continue
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
            set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed $name 1
        }
    }
    foreach name $names {
        set inst [$block findInst $name]
        if {![dict exists $placed $name]} {
            $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
            $inst setPlacementStatus PLACED
        }
    }
}

proc spread_new_cells {added} {
    global block
    set new [dict create]
    foreach name $added {
        dict set new $name 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $new [$inst getName]] && [$inst isPlaced]} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    global_placement -incremental -skip_io
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

# Base cells are locked while the detailed placer runs, so only new cells
# move, and each base cell is then checked against its start.
proc legalize_new_cells {added base_cells} {
    global block
    set new [dict create]
    foreach name $added {
        dict set new $name 1
    }
    # A repair step can nudge base cells while it works; they go back to
    # their start before the new cells are legalized around them.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $new $name] || ![$inst isPlaced]} continue
        if {[dict exists $base_cells $name]} {
            $inst setLocation {*}[lindex [dict get $base_cells $name] 0]
        }
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $new $name]} continue
        if {![dict exists $base_cells $name]} continue
        lassign [dict get $base_cells $name] location status
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location} {
            puts "ECO base cell moved: $name from $location to [$inst getLocation]"
            incr moved
        }
    }
    if {$moved} {
        error "eco: $moved base cells moved in legalization"
    }
}

# SCAN CHAINS
# The next chain element behind a net, through buffers, delay cells and
# inverters, which repair puts on some links.
proc next_scan_input {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [signal_loads $current] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^sg13g2_(buf_|dlygate|inv_)} [$master getName]]} {
                set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return NULL
}

proc trace_chains {} {
    global block
    set chains [dict create]
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            error "eco: no port scan_in\[$chain\]"
        }
        set members {}
        set net [$port getNet]
        while {1} {
            set input [next_scan_input $net]
            if {$input eq "NULL"} break
            set inst [$input getInst]
            lappend members $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL" || [llength $members] > 20000} break
        }
        dict set chains $chain $members
    }
    return $chains
}

proc stitch_into_chains {flops} {
    global block
    set chains [trace_chains]
    set owner [dict create]
    dict for {chain members} $chains {
        puts "ECO scan chain $chain before: [llength $members] flops"
        foreach inst $members {
            dict set owner [$inst getName] $chain
        }
    }
    foreach flop [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops] {
        set here [centre $flop]
        set best NULL
        set best_distance 0
        dict for {name chain} $owner {
            if {$chain == 0} continue
            set candidate [$block findInst $name]
            set gap [distance $here [centre $candidate]]
            if {$best eq "NULL" || $gap < $best_distance} {
                set successor [next_scan_input [[$candidate findITerm Q] getNet]]
                if {$successor eq "NULL"} continue
                set best $candidate
                set best_distance $gap
            }
        }
        if {$best eq "NULL"} {
            error "eco: no clk_core chain element for [$flop getName]"
        }
        set successor [next_scan_input [[$best findITerm Q] getNet]]
        set link [$successor getNet]
        touch $link
        $successor disconnect
        set output [[$flop findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [new_net "eco_[$flop getName]_Q"]
            [$flop findITerm Q] connect $output
        }
        $successor connect $output
        [$flop findITerm SCD] connect $link
        touch $output
        set chain [dict get $owner [$best getName]]
        dict set owner [$flop getName] $chain
        puts "ECO scan: [$flop getName] after [$best getName] on chain $chain"
    }
    set chains [trace_chains]
    dict for {chain members} $chains {
        puts "ECO scan chain $chain after: [llength $members] flops"
    }
}

# SCAN ENABLE
# New loads come in groups of eight behind new buffers, each fed from the
# nearest scan_en tree net that has room for one more load.
proc attach_scan_enable {loads} {
    global block db
    set room {}
    foreach net [$block getNets] {
        if {[string match scan_en_net* [$net getName]] && [llength [signal_loads $net]] < 8} {
            lappend room $net
        }
    }
    set buffers {}
    set loads [lsort -command {apply {{a b} {expr {[lindex [centre [$a getInst]] 0] - [lindex [centre [$b getInst]] 0]}}}} $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set number [llength $buffers]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_scan_en_buf_$number]
        set output [odb::dbNet_create $block eco_scan_en_net_$number]
        [$buffer findITerm X] connect $output
        set xs {}
        set ys {}
        foreach iterm $group {
            if {[$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
                $iterm disconnect
            }
            $iterm connect $output
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set here [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set best NULL
        foreach net $room {
            if {[llength [signal_loads $net]] >= 8} continue
            set gap [distance $here [centre [[driver_of $net] getInst]]]
            if {$best eq "NULL" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        if {$best eq "NULL"} {
            error "eco: no scan_en tree net has room for another load"
        }
        # The tree's nets are dont_touch against repair; the new load is
        # connected with that lifted for a moment.
        set held [$best isDoNotTouch]
        $best setDoNotTouch 0
        [$buffer findITerm A] connect $best
        $best setDoNotTouch $held
        touch $best
        $buffer setDoNotTouch 1
        lappend buffers [$buffer getName]
        puts "ECO scan_en: [$buffer getName] drives [llength $group] loads from [$best getName]"
    }
    return $buffers
}

# CLOCKS
proc clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set buffered 0
        foreach iterm [signal_loads $current] {
            set inst [$iterm getInst]
            if {[string match clkbuf* [$inst getName]]} {
                lappend queue [[$inst findITerm X] getNet]
                set buffered 1
            }
        }
        if {!$buffered} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc nearest_leaf {leaves pin} {
    set here [centre [$pin getInst]]
    set best NULL
    foreach net $leaves {
        if {[llength [signal_loads $net]] >= 8} continue
        set gap [distance $here [centre [[driver_of $net] getInst]]]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco: no clock leaf has room for [[$pin getInst] getName]"
    }
    return $best
}

proc attach_clocks {clocks} {
    global block db
    set buffers {}
    set by_source [dict create]
    foreach entry $clocks {
        lassign $entry name pin kind source source_pin
        dict lappend by_source [list $kind $source $source_pin] [[$block findInst [db_name $name]] findITerm $pin]
    }
    # The new clock gates first, since their own flops hang below them.
    set order [lsort -command {apply {{a b} {expr {[lindex $a 0] eq "port" ? -1 : 1}}}} [dict keys $by_source]]
    foreach source $order {
        lassign $source kind name pin
        set sinks [dict get $by_source $source]
        if {$kind eq "port"} {
            set leaves {}
            foreach net [$block getNets] {
                if {[string match "clknet_leaf_*_$name" [$net getName]]} {
                    lappend leaves $net
                }
            }
            # The tree hangs a gate early or late by the size of its branch,
            # so a new gate of a small register joins a leaf that feeds the
            # gates of other small registers.
            set siblings {}
            foreach net $leaves {
                foreach iterm [signal_loads $net] {
                    set gate [$iterm getInst]
                    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
                    set branch [clock_leaves [[$gate findITerm GCLK] getNet]]
                    set count 0
                    foreach leaf $branch {
                        incr count [llength [signal_loads $leaf]]
                    }
                    if {$count <= 16} {
                        lappend siblings $net
                        break
                    }
                }
            }
            foreach sink $sinks {
                set choice $leaves
                if {[[[$sink getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [llength $siblings]} {
                    set choice $siblings
                }
                if {[catch {nearest_leaf $choice $sink} leaf]} {
                    set leaf [nearest_leaf $leaves $sink]
                }
                $sink connect $leaf
                touch $leaf
                puts "ECO clock: [[$sink getInst] getName] on [$leaf getName]"
            }
            continue
        }
        set gate [$block findInst [db_name $name]]
        set root [[$gate findITerm $pin] getNet]
        if {$root ne "NULL" && [llength [signal_loads $root]]} {
            set leaves [clock_leaves $root]
            foreach sink $sinks {
                set leaf [nearest_leaf $leaves $sink]
                $sink connect $leaf
                touch $leaf
                puts "ECO clock: [[$sink getInst] getName] on [$leaf getName]"
            }
            continue
        }
        # A new gate's branch: a root buffer and leaf buffers of six sinks.
        set number [llength $buffers]
        set root [odb::dbNet_create $block eco_clknet_$number]
        $root setSigType CLOCK
        [$gate findITerm $pin] connect $root
        set trunk [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] eco_clkbuf_$number]
        [$trunk findITerm A] connect $root
        set trunk_net [odb::dbNet_create $block eco_clknet_[expr {$number + 1}]]
        $trunk_net setSigType CLOCK
        [$trunk findITerm X] connect $trunk_net
        lappend buffers [$trunk getName]
        set sinks [lsort -command {apply {{a b} {expr {[lindex [centre [$a getInst]] 0] - [lindex [centre [$b getInst]] 0]}}}} $sinks]
        for {set first 0} {$first < [llength $sinks]} {incr first 6} {
            set number [expr {$number + 2}]
            set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_clkbuf_$number]
            [$leaf findITerm A] connect $trunk_net
            set leaf_net [odb::dbNet_create $block eco_clknet_$number]
            $leaf_net setSigType CLOCK
            [$leaf findITerm X] connect $leaf_net
            foreach sink [lrange $sinks $first [expr {$first + 5}]] {
                $sink connect $leaf_net
            }
            lappend buffers [$leaf getName]
        }
        puts "ECO clock: [llength $sinks] sinks below [$gate getName] on [llength $buffers] new buffers"
    }
    return $buffers
}

# REPORTS
proc report_eco_timing {} {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_checks -path_delay max -group_path_count 5 -format end -digits 3
    report_checks -path_delay min -group_path_count 5 -format end -digits 3
}

# CHANGED NETS
# A net's pins and their cells' places and sizes, so that a later step can
# take the wires off every net that it changed.
proc net_connections {} {
    global block
    set connections [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

proc remove_changed_wires {before} {
    global block
    set count 0
    dict for {name pins} [net_connections] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    puts "ECO nets changed: $count"
}

