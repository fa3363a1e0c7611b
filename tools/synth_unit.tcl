# Synthesis of one unit alone, for measuring a candidate before its RTL is
# taken. The settings are those of tools/synth.tcl. UNIT_TOP names the
# module, UNIT_FILES its sources, UNIT_INCLUDE an include folder, and
# UNIT_PARAMETERS any name=value overrides. Every input port whose name ends
# in clk is clocked at the core period, and the other ports are given a
# third of it.
set out_dir $::env(SYNTH_DIR)
set period 8.70

set_thread_count 4

foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_lef -tech $::env(TECH_LEF)

set_dont_use sg13g2_dlygate4sd*
set_dont_use sg13g2_sdf*
set_dont_use sg13g2_lgcp_1
set_dont_use sg13g2_dfrbp_2
set_dont_use -quiet {sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_IOPad*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
if {[info exists ::env(UNIT_INCLUDE)] && $::env(UNIT_INCLUDE) ne ""} {
  lappend options -include $::env(UNIT_INCLUDE)
}
if {[info exists ::env(UNIT_PARAMETERS)]} {
  foreach parameter $::env(UNIT_PARAMETERS) {
    lappend options -parameter $parameter
  }
}
read_rtl -top $::env(UNIT_TOP) {*}$options {*}$::env(UNIT_FILES)
link_design $::env(UNIT_TOP)

# CONSTRAINTS
set sdc_file $out_dir/unit.sdc
set sdc [open $sdc_file w]
puts $sdc "create_clock -period $period -name core \[get_ports *clk\]"
puts $sdc "set_input_delay [expr {$period / 3.0}] -clock core \[all_inputs\]"
puts $sdc "set_output_delay [expr {$period / 3.0}] -clock core \[all_outputs\]"
close $sdc
read_sdc $sdc_file

synthesize
write_netlist $out_dir/$::env(UNIT_TOP).v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/checks.txt
