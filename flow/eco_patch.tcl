source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]

# BASE DATABASE
set ::clock_tree_built 1
read_db $::env(ECO_BASE_DB)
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
    dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# FILL
# The base is filled; its fill cells come out so that new cells find free
# sites, and the fill stage puts back every one that nothing has taken.
set fill_record [open $layout_dir/eco_base_fill.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]]} {
        puts $fill_record [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
close $fill_record

# NETLIST PATCH
# The cones come from flow/eco_cones.py. Register and clock gate names are
# those of the patched synthesis; copied gates get names of their own.
set added {}
set touched_nets [dict create]
set scan_enable_loads {}
set loaded_nets [dict create]

proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] 1
    }
}

proc new_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc resolve {reference} {
    global block
    lassign $reference kind first second third
    switch -- $kind {
        new_net  { return [new_net $first] }
        new_cell {
            set inst [$block findInst [db_name $first]]
            set iterm [$inst findITerm $second]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [new_net "eco_[db_name $first]_$second"]
            }
            return [$iterm getNet]
        }
        base {
            set inst [$block findInst [db_name $first]]
            if {$inst ne "NULL"} {
                set net [[$inst findITerm $second] getNet]
                if {$net ne "NULL"} {
                    return $net
                }
            }
            set net [$block findNet [db_name $third]]
            if {$net eq "NULL"} {
                error "eco: the base net $third behind $first/$second is not in the database"
            }
            return $net
        }
        port {
            set port [$block findBTerm $first]
            if {$port eq "NULL"} {
                error "eco: no port $first"
            }
            return [$port getNet]
        }
    }
    error "eco: unknown reference $reference"
}

proc connect {inst pin reference} {
    global scan_enable_loads
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    # Loads of scan_en join its tree, never the port's own net.
    if {[lindex $reference 0] eq "port" && [lindex $reference 1] eq "scan_en"} {
        lappend scan_enable_loads $iterm
        return
    }
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    set net [resolve $reference]
    $iterm connect $net
    touch $net
    if {[lindex $reference 0] in {base port}} {
        dict set ::loaded_nets [$net getName] 1
    }
}

set patch_file [open $::env(ECO_PATCH)]
set lines [split [read $patch_file] "\n"]
close $patch_file
set clocks {}
set endpoints {}

foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
        new_cell {
            lassign $line - name master_name
            set master [$db findMaster [scan_master $master_name]]
            set inst [odb::dbInst_create $block $master [db_name $name]]
            lappend added [$inst getName]
        }
        new_gate {
            lassign $line - name master_name origin connections
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            lappend added $name
            foreach connection $connections {
                connect $inst {*}$connection
            }
        }
        endpoint {
            lappend endpoints [lrange $line 1 end]
        }
        clock {
            lappend clocks [lrange $line 1 end]
        }
    }
}

# Endpoints last, so that every new register exists before a cone reads it.
set changed_registers {}
foreach endpoint $endpoints {
    lassign $endpoint name pin reference
    if {$name eq "port"} {
        error "eco: output port $pin changed; the stage handles registers only"
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: endpoint $name is not in the database"
    }
    connect $inst $pin $reference
    lappend changed_registers [$inst getName]
}
puts "ECO cells added by the patch: [llength $added], endpoints rewired: [llength $endpoints]"

# FANOUT
# A base net that the cones read may now have more loads than the limit of
# eight. The new loads go behind buffers of their own.
set fanout_buffers [split_overloaded_nets [dict keys $loaded_nets] $added]
lappend added {*}$fanout_buffers
puts "ECO fanout buffers: [llength $fanout_buffers]"

# UNUSED LOGIC
# Gates of the old cones that now drive nothing go, and then whatever fed
# only them. Registers, macros, clock and scan_en trees stay.
set removed [remove_unloaded [dict keys $touched_nets]]
puts "ECO cells removed: [llength $removed]"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the cells it connects to, and the
# detailed placer then moves only new cells: every base cell is locked.
place_near_neighbours $added

# SCAN
# New flops are scan flops on the clk_core chain of their nearest flop, and
# their scan enables join the scan_en tree like the clock gate's.
set new_flops {}
foreach name $added {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne [scan_master [[$inst getMaster] getName]] || [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend new_flops $inst
            lappend scan_enable_loads [$inst findITerm SCE]
        }
    }
}
set chain_cells [stitch_into_chains $new_flops]
set scan_enable_buffers [attach_scan_enable $scan_enable_loads]
lappend added {*}$scan_enable_buffers

# CLOCKS
# A new clock gate hangs on the nearest clk_core leaf with room. Its flops
# get a root buffer and leaf buffers like the base's gated branches. Flops
# on an existing gate join that gate's nearest leaf with room.
set clock_buffers [attach_clocks $clocks]
lappend added {*}$clock_buffers

# LEGALIZE
# The mean places pile the cones onto a few spots of a full area, and the
# legalizer then throws them up to 150 um away. The placer spreads them
# first, among the base cells held where they are.
place_near_neighbours [concat $scan_enable_buffers $clock_buffers]
spread_new_cells $added
legalize_new_cells $added $base_cells

# ROUTES OF TOUCHED NETS
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect

# RECORDS
write_list $layout_dir/eco_added.txt $added
set kept {}
dict for {name record} $base_cells {
    if {[$block findInst $name] ne "NULL"} {
        lappend kept $name
    }
}
write_list $layout_dir/eco_base_cells.txt $kept
write_list $layout_dir/eco_removed.txt $removed
write_list $layout_dir/eco_changed_registers.txt $changed_registers
check_placement -verbose
report_design_area
save_stage eco_1_patch
