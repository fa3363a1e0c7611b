foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}

# DESIGN
# The final netlist with the corner's parasitics, or the timing model in a
# wrapper with the block's ports.
if {$::env(VIEW_CONTEXT) eq "flat"} {
    read_verilog $::env(VIEW_NETLIST)
    link_design stroke_gen
    read_spef $::env(VIEW_SPEF)
} else {
    read_liberty $::env(VIEW_MODEL)
    read_verilog $::env(VIEW_WRAPPER)
    link_design stroke_gen_wrapper
}

# CONSTRAINTS
# In shift mode scan_en is also timed free, from a zero input delay on
# clk_core, since the hand-off constraints hold it constant.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {$::env(VIEW_FREE_SCAN_EN)} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk_core 0 [get_ports scan_en]
}

# PORT ARCS
# Worst slack over the clocks' path groups. Paths bounded by set_max_delay
# are left out, because the models do not carry those bounds.
foreach {port direction} $::env(VIEW_PORTS) {
    foreach {check delay} {setup max hold min} {
        if {$direction eq "in"} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
        } else {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
        }
        set slack none
        foreach end $ends {
            if {[$end is_unconstrained] || [$end is_path_delay]} {
                continue
            }
            set end_slack [get_property $end slack]
            if {$slack eq "none" || $end_slack < $slack} {
                set slack $end_slack
            }
        }
        if {$slack ne "none"} {
            set slack [format %.3f $slack]
        }
        puts "ARC $port $check $slack"
    }
}
