# PIN SIDES
# Regions are fractions of the core's width or height along one edge.
proc pin_region {side from to} {
    set core [[ord::get_db_block] getCoreArea]
    if {$side in {top bottom}} {
        set low  [microns [$core xMin]]
        set span [microns [$core dx]]
    } else {
        set low  [microns [$core yMin]]
        set span [microns [$core dy]]
    }
    format "%s:%.2f-%.2f" $side [expr {$low + $from * $span}] [expr {$low + $to * $span}]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc constrain_pins {} {
    clear_io_pin_constraints

    # north edge, west end: scan, then the clk_cfg domain
    set_io_pin_constraint -region [pin_region top 0.02 0.09] \
        -pin_names [port_names {scan_en scan_in[*] scan_out[*]}]
    set_io_pin_constraint -region [pin_region top 0.14 0.15] \
        -pin_names [port_names {clk_cfg rst_cfg_n}]
    set_io_pin_constraint -region [pin_region top 0.16 0.46] \
        -pin_names [port_names {reg_*}]

    # north edge, middle: the clk_core root, its reset and the frame start
    set_io_pin_constraint -region [pin_region top 0.499 0.501] \
        -pin_names [port_names {clk_core}]
    set_io_pin_constraint -region [pin_region top 0.52 0.55] \
        -pin_names [port_names {rst_core_n frame_sync}]

    # east edge, above the south row of SRAMs
    set_io_pin_constraint -region [pin_region right 0.40 0.70] \
        -pin_names [port_names {dac_*}]
}

proc place_block_pins {} {
    constrain_pins
    place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
}
