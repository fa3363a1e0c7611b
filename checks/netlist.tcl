source [file join [file dirname [info script]] support.tcl]

# KIT
proc read_kit {corners} {
    foreach variable {TECH_LEF CELL_LEF SRAM_LEF} {
        foreach lef [required_env $variable] {
            read_lef [required_file $lef]
        }
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach library [required_env LIBS_[string toupper $corner]] {
                read_liberty -corner $corner [required_file $library]
            }
        }
    } else {
        foreach library [required_env LIBS_[string toupper [lindex $corners 0]]] {
            read_liberty [required_file $library]
        }
    }
}

proc read_design {path top} {
    required_file $path
    if {[file extension $path] eq ".def"} {
        read_def $path
    } else {
        read_verilog $path
        link_design $top
    }
    return [ord::get_db_block]
}

# CELL KINDS
# Buffers and inverters are recognized by their Liberty function, clock gates
# by name, since the design uses only the kit's gate with a test enable.
set clock_gate_masters {sg13g2_slgcp_1}
array set master_kind {}

proc master_kind {master} {
    global master_kind clock_gate_masters
    set name [$master getName]
    if {[info exists master_kind($name)]} {
        return $master_kind($name)
    }
    set kind other
    if {[lsearch -exact $clock_gate_masters $name] >= 0} {
        set kind gate
    } elseif {[$master isBlock]} {
        set kind macro
    } else {
        set library_cell [get_lib_cells -quiet */$name]
        if {$library_cell ne ""} {
            if {[get_property [lindex $library_cell 0] is_buffer]} {
                set kind buffer
            } elseif {[get_property [lindex $library_cell 0] is_inverter]} {
                set kind inverter
            }
        }
    }
    set master_kind($name) $kind
    return $kind
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none ""]
}

# CLOCK TRACE
# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port. Returns the port (empty where the walk stopped at another
# cell), the number of gates passed and the cell where it stopped.
proc trace_clock {iterm} {
    set gates 0
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $gates unconnected]
        }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [list [$driver getName] $gates ""]
        }
        if {$kind eq "none"} {
            return [list "" $gates "undriven net [$net getName]"]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        switch [master_kind $master] {
            gate {
                incr gates
                set iterm [$inst findITerm CLK]
            }
            buffer -
            inverter {
                set iterm [first_input $inst]
            }
            default {
                return [list "" $gates "[$master getName] [$inst getName]"]
            }
        }
    }
    return [list "" $gates "trace too deep"]
}

# FLOPS
proc flop_insts {block} {
    set flops {}
    foreach cell [all_registers -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} {
            lappend flops $inst
        }
    }
    return $flops
}

# A flat netlist keeps the hierarchy in escaped names with dots, a DEF in
# paths with slashes.
proc module_of {name} {
    set name [string map {"\\" ""} $name]
    set cut [string first / $name]
    set dot [string first . $name]
    if {$cut < 0 || ($dot >= 0 && $dot < $cut)} {
        set cut $dot
    }
    if {$cut < 0} {
        return (top)
    }
    return [string range $name 0 [expr {$cut - 1}]]
}

# CORE
# A DEF carries no core box, and the rows are cut around the SRAMs along the
# south and west edges, so the core is the die less the margins that the rows
# leave on the north and east sides. Returns width and height in um.
proc core_size {block} {
    set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set right 0
    set top 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
    if {$right == 0} {
        error "the DEF has no rows"
    }
    list [expr {double(2 * $right - [$die xMax] - [$die xMin]) / $scale}] \
        [expr {double(2 * $top - [$die yMax] - [$die yMin]) / $scale}]
}

# WIRES
# Parasitics: the SPEF of each corner where one is given, else the flow's
# own estimate from placement. A Verilog netlist has no wires.
proc load_parasitics {corners} {
    set spef_given 1
    foreach corner $corners {
        if {![info exists ::env(SPEF_[string toupper $corner])] || $::env(SPEF_[string toupper $corner]) eq ""} {
            set spef_given 0
        }
    }
    if {$spef_given} {
        foreach corner $corners {
            set spef [required_file $::env(SPEF_[string toupper $corner])]
            if {[llength $corners] > 1} {
                read_spef -corner $corner $spef
            } else {
                read_spef $spef
            }
        }
        return "extracted"
    }
    if {[file extension $::env(DEF)] ne ".def"} {
        return "no"
    }
    set ::env(LAYOUT_DIR) [file dirname $::env(DEF)]
    source [required_file [required_env FLOW_SETUP]]
    set_wire_parasitics
    estimate_parasitics -placement
    return "estimated"
}

# SIMULATION NETLIST
# Fill and decap cells have no function and are left out.
proc write_sim_netlist {path} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $path
}
