# Synthesis with every module border kept, for the cell map by unit.
# The settings are those of tools/synth.tcl; only the kept borders and the
# reports by module differ. Run by make v5-unit-map (flow/v5.mk).
set rtl_list $::env(RTL_LIST)
set setup_multipliers $::env(SETUP_MULTIPLIERS)
set out_dir $::env(SYNTH_DIR)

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

# BORDERS
# Each module is built where it stands, with the times of the whole design,
# and keeps the ports of its text, so that its cells can be counted apart.
set_keep_hierarchy -all -in_place

set includes {}
set defines {}
set sources {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  } elseif {[string match +incdir+* $line]} {
    lappend includes -include [string range $line 8 end]
  } elseif {[string match +define+* $line]} {
    lappend defines -define [string range $line 8 end]
  } else {
    lappend sources $line
  }
}
close $list_file

read_rtl -top stroke_gen -parameter SETUP_MULTIPLIERS=$setup_multipliers {*}$includes {*}$defines {*}$sources
link_design stroke_gen

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

synthesize
write_netlist $out_dir/stroke_gen.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record $out_dir/registers.tsv
