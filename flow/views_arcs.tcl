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
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PORT ARCS
foreach {port direction} $::env(VIEW_PORTS) {
    foreach {check delay} {setup max hold min} {
        if {$direction eq "in"} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
        } else {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
        }
        set slack none
        if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
            set slack [format %.3f [get_property [lindex $ends 0] slack]]
        }
        puts "ARC $port $check $slack"
    }
}
