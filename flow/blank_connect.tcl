source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]
source [file join [file dirname [info script]] blank_edits.tcl]
source [file join [file dirname [info script]] blank_setup.tcl]

# RELEASED DATABASE
# Release 1.2's final database. No cell is added, moved or resized, and the
# fill stays, so only the wires change.
set ::clock_tree_built 1
read_db $::env(BLANK_START_DB)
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

# NETLIST EDITS
# Each pin must be on the net that the plan names before it moves, so that
# a plan written for another database stops here.
global_route -start_incremental

foreach name $blank_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "blank: net $name exists already"
    }
    odb::dbNet_create $block $name
}

set touched_insts {}
set touched_nets {}
foreach row $blank_connections {
    lassign $row inst_name pin from to
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "blank: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "blank: no pin $inst_name/$pin"
    }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$current ne [db_name $from]} {
        error "blank: $inst_name/$pin is on '$current', the plan expects '$from'"
    }
    set target [$block findNet [db_name $to]]
    if {$target eq "NULL"} {
        error "blank: no net $to"
    }

    # The spares and their tie nets were marked untouchable for repair.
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
    puts "BLANK connect: $inst_name/$pin from '$from' to $to"
}
set touched_nets [lsort -unique $touched_nets]

# CHECKS
# Every cell stands as it stood, and every touched net has one driver and
# no more loads than the fanout limit of eight.
dict for {name record} $base_cells {
    set inst [$block findInst $name]
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $record} {
        error "blank: $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    error "blank: the cell count changed"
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
    puts "BLANK net $name: $drivers driver, $loads loads"
    if {$drivers != 1} {
        error "blank: $name has $drivers drivers"
    }
    if {$loads > 8 && ![string match spare_g*_t*_net $name]} {
        error "blank: $name has $loads loads"
    }
}

# WIRES
# The wires of every net whose pins changed come off, so that no old wire
# reaches a pin that moved to another net; global routing then plans them.
remove_changed_wires $before
global_route -end_incremental

foreach name [lsort -unique $touched_insts] {
    [$block findInst $name] setDoNotTouch 1
}
write_list $layout_dir/blank_nets.txt $touched_nets
write_list $layout_dir/blank_spares_used.txt [lsearch -all -inline [lsort -unique $touched_insts] spare_g*]

# TIMING OF THE NEW PATHS
# Estimated on the global routes, at both corners, for the plan's table.
estimate_parasitics -global_routing
report_blank_paths
report_eco_timing
save_stage blank_1_connect
