source [file join [file dirname [info script]] netlist.tcl]

read_kit typ
read_design [required_file [required_env DEF]] stroke_gen
write_sim_netlist [required_env NETLIST]
