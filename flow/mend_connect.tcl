source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]

# RELEASED DATABASE
# The release's final database. No cell is added, moved or resized, and the
# fill stays, so only the wires change.
set ::clock_tree_built 1
read_db $::env(MEND_START_DB)
read_libraries
read_constraints
set_wire_parasitics
set_cell_limits
set_layer_limits
source_tool_settings
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [net_connections]

# THE FLAG AND ITS INPUTS
# request_released loads !accept & (!reg_req | request_released), which an
# inverter on its output and an a21oi give: A1 reg_req, A2 the inverted
# flag, B1 accept. accept is the enable of the hold registers' clock gate,
# and reg_req is taken behind its input buffer.
set flops {}
foreach inst [$block getInsts] {
    if {[string match {u_reg_port.request_released$*} [$inst getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] != 1} {
    error "mend: [llength $flops] request_released registers"
}
set flop [lindex $flops 0]
set flag_net [[$flop findITerm Q] getNet]
set old_next_net [[$flop findITerm D] getNet]

set hold_gate [$block findInst u_reg_port.u_cg_hold.u_icg]
if {$hold_gate eq "NULL"} {
    error "mend: no u_reg_port.u_cg_hold.u_icg"
}
set accept_net [[$hold_gate findITerm GATE] getNet]

set request_net [[$block findBTerm reg_req] getNet]
set request_loads [signal_loads $request_net]
if {[llength $request_loads] == 1} {
    set input_buffer [[lindex $request_loads 0] getInst]
    if {[string match sg13g2_buf_* [[$input_buffer getMaster] getName]]} {
        set request_net [[$input_buffer findITerm X] getNet]
    }
}

# SPARES
# The group nearest the flag with its inverter and a21oi still as
# released: every input on a tie net of the group and the output open.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match spare_g*_t*_net [$net getName]]} { return 0 }
        }
    }
    return 1
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_[0-9]+_(inv_1|a21oi_1)$} [$inst getName] -> group kind]} continue
    if {![spare_is_free $inst]} continue
    dict set groups $group $kind $inst
}
set flop_place [centre $flop]
set chosen ""
set chosen_reach 0
dict for {group kinds} $groups {
    if {![dict exists $kinds inv_1] || ![dict exists $kinds a21oi_1]} continue
    set reach [expr {max([distance $flop_place [centre [dict get $kinds inv_1]]], \
        [distance $flop_place [centre [dict get $kinds a21oi_1]]])}]
    if {$chosen eq "" || $reach < $chosen_reach} {
        set chosen $group
        set chosen_reach $reach
    }
}
if {$chosen eq ""} {
    error "mend: no group with a free inverter and a21oi"
}
set inverter [dict get $groups $chosen inv_1]
set a21oi    [dict get $groups $chosen a21oi_1]
puts [format "MEND spares of %s, %.1f um from the flag" $chosen [microns $chosen_reach]]

# CONNECTIONS
# Each row: instance, pin, the net that it is on now ("" for an open
# output) and the net that it goes to.
proc net_name {net} {
    expr {$net eq "NULL" ? "" : [$net getName]}
}
set mend_new_nets {mend_released_n mend_released_next}
set mend_connections [list \
    [list [$inverter getName] A  [net_name [[$inverter findITerm A] getNet]]  [$flag_net getName]] \
    [list [$inverter getName] Y  ""                                          mend_released_n] \
    [list [$a21oi getName]    A1 [net_name [[$a21oi findITerm A1] getNet]]   [$request_net getName]] \
    [list [$a21oi getName]    A2 [net_name [[$a21oi findITerm A2] getNet]]   mend_released_n] \
    [list [$a21oi getName]    B1 [net_name [[$a21oi findITerm B1] getNet]]   [$accept_net getName]] \
    [list [$a21oi getName]    Y  ""                                          mend_released_next] \
    [list [$flop getName]     D  [$old_next_net getName]                     mend_released_next]]

# NETLIST EDITS
global_route -start_incremental

foreach name $mend_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "mend: net $name exists already"
    }
    odb::dbNet_create $block $name
}

set touched_insts {}
set touched_nets {}
foreach row $mend_connections {
    lassign $row inst_name pin from to
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {[net_name $net] ne $from} {
        error "mend: $inst_name/$pin is on '[net_name $net]', the plan expects '$from'"
    }
    set target [$block findNet $to]
    if {$target eq "NULL"} {
        error "mend: no net $to"
    }
    $inst setDoNotTouch 0
    foreach touched [list $net $target] {
        if {$touched ne "NULL"} {
            $touched setDoNotTouch 0
            lappend touched_nets [$touched getName]
        }
    }
    $iterm disconnect
    $iterm connect $target
    lappend touched_insts [$inst getName]
    puts "MEND connect: $inst_name/$pin from '$from' to $to"
}

# The released gate that drove the old next value is left in place with
# its output open, as a spare's is, and its net goes. A net with a driver
# and no load would have no wire and so no parasitics.
set old_name [$old_next_net getName]
if {[llength [signal_loads $old_next_net]] || [llength [$old_next_net getBTerms]]} {
    error "mend: $old_name still has loads"
}
set old_driver [driver_of $old_next_net]
if {$old_driver eq "NULL"} {
    error "mend: $old_name has no driver"
}
set old_gate [$old_driver getInst]
$old_gate setDoNotTouch 0
$old_driver disconnect
odb::dbNet_destroy $old_next_net
lappend touched_insts [$old_gate getName]
set touched_nets [lsearch -all -inline -not -exact $touched_nets $old_name]
puts "MEND open: [$old_gate getName]/[[$old_driver getMTerm] getName], net $old_name removed"
set touched_nets [lsort -unique $touched_nets]

# CHECKS
# Every cell stands as it stood, and every touched net has one driver and
# no more loads than the fanout limit of eight.
dict for {name record} $base_cells {
    set inst [$block findInst $name]
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $record} {
        error "mend: $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    error "mend: the cell count changed"
}
foreach name $touched_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    puts "MEND net $name: $drivers driver, $loads loads"
    if {$drivers != 1} {
        error "mend: $name has $drivers drivers"
    }
    if {$loads > 8 && ![string match spare_g*_t*_net $name]} {
        error "mend: $name has $loads loads"
    }
}

# WIRES
# The wires of every net whose pins changed come off, and global routing
# plans them again.
remove_changed_wires $before
global_route -end_incremental

foreach name [lsort -unique $touched_insts] {
    [$block findInst $name] setDoNotTouch 1
}
write_list $layout_dir/mend_nets.txt $touched_nets
write_list $layout_dir/mend_spares_used.txt [list [$inverter getName] [$a21oi getName]]
write_list $layout_dir/mend_cells.txt [lsearch -all -inline -not -exact [lsort -unique $touched_insts] [$old_gate getName]]
write_list $layout_dir/mend_opened.txt [list [$old_gate getName]]

# TIMING OF THE NEW PATHS
estimate_parasitics -global_routing
proc report_mend_paths {} {
    global mend_new_nets
    foreach name $mend_new_nets {
        foreach {delay corner} {max slow min fast} {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner]
            set slack none
            if {[llength $paths]} {
                set slack [format %.3f [get_property [lindex $paths 0] slack]]
            }
            puts "MEND path through $name, $delay $corner: slack $slack"
        }
    }
}
report_mend_paths
report_eco_timing
save_stage mend_1_connect
