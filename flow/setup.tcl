set_thread_count 4

# KIT
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir     $kit_dir/sg13g2_stdcell
set sram_dir     $kit_dir/sg13g2_sram
set sram_master  RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_masters [expr {[info exists ::env(SRAM_MASTERS)] ? $::env(SRAM_MASTERS) : $sram_master}]
set layout_dir   $::env(LAYOUT_DIR)
set flow_dir     [file dirname [file normalize [info script]]]

set tech_lef     $cell_dir/lef/sg13g2_tech.lef
set cell_lef     $cell_dir/lef/sg13g2_stdcell.lef
set sram_lef     $sram_dir/lef/$sram_master.lef
set sram_lefs    [lmap master $sram_masters { file join $sram_dir lef $master.lef }]

# Both corners stay loaded in every stage, so that repairs see setup at the
# slow corner and hold at the fast one.
proc read_libraries {} {
    global cell_dir sram_dir sram_masters
    define_corners slow fast
    read_liberty -corner slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $sram_masters {
        read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    }
    read_liberty -corner fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $sram_masters {
        read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
    }
}

# WIRES
# Values of the kit's place-and-route platform, fitted to extracted designs.
# Metal1 capacitance is left near zero there, as it is here.
proc set_wire_parasitics {} {
    set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
    set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
    set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
    set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
    set_layer_rc -via Via1 -resistance 2.0e-3
    set_layer_rc -via Via2 -resistance 2.0e-3
    set_layer_rc -via Via3 -resistance 2.0e-3
    set_layer_rc -via Via4 -resistance 2.0e-3
    set_layer_rc -via TopVia1 -resistance 0.4e-3
    set_layer_rc -via TopVia2 -resistance 0.22e-3
    set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
    set_wire_rc -clock  -resistance 2.48603e-03 -capacitance 1.44812e-04
}

# Clock gates come only from the RTL.
proc set_cell_limits {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
}

# Signals stay on Metal1 to Metal5, Metal1 inside the cells only.
proc set_layer_limits {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# The flow's own settings of the layout tool, kept apart from the scripts.
proc source_tool_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        source $::env(PNR_SETTINGS)
    }
}

# CONSTRAINTS
# The functional constraints hold scan_en at 0. The flow frees it again, so
# that the shift paths into the scan inputs get hold repair and scan_en gets
# a buffer tree by the fanout limit; sign-off holds it in each mode. It
# stays without an input delay: timed against both clocks with no exception
# between them, a clk_cfg edge reached clk_core registers 0.1 ns later and
# placement read -13 ns.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
}

# STAGES
proc load_stage {name} {
    global layout_dir
    read_db $layout_dir/$name.odb
    read_libraries
    read_constraints
    set_wire_parasitics
    set_cell_limits
    set_layer_limits
    source_tool_settings
}

proc save_stage {name} {
    global layout_dir
    write_db $layout_dir/$name.odb
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# CLOCK ARRIVALS
# Latest arrival at the slow corner and earliest at the fast one, at the
# clock pins of the flops and of the SRAMs, so that the SRAMs can be seen
# against the flops of their clock.
proc report_clock_arrivals {} {
    global sram_masters
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set groups [dict create flops {} srams {}]
        foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
            dict lappend groups flops $pin
        }
        foreach master $sram_masters {
            foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "name == A_CLK"] {
                if {$name in [lmap found [get_property $pin clocks] { get_name $found }]} {
                    dict lappend groups srams $pin
                }
            }
        }
        dict for {kind pins} $groups {
            if {![llength $pins]} continue
            set late  [lmap pin $pins { get_property $pin arrival_max_rise }]
            set early [lmap pin $pins { get_property $pin arrival_min_rise }]
            puts [format "ARRIVAL %-8s %-5s %5d pins  slow %.3f to %.3f mean %.3f  fast %.3f to %.3f mean %.3f" \
                $name $kind [llength $pins] \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
                [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
                [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
        }
    }
}
