set rtl_list $::env(RTL_LIST)
set setup_multipliers $::env(SETUP_MULTIPLIERS)
set out_dir $::env(SYNTH_DIR)

set_thread_count 4

# LIBRARIES
# Liberty of the cells first, since the first file sets the units; macros last.
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}

# Wires are estimated from the technology LEF, not from the library's wire load model.
read_lef -tech $::env(TECH_LEF)

# CELLS KEPT OUT
# Delay cells are left to hold repair in layout, since a synthesis without a
# hold view would only spend setup on them.
set_dont_use sg13g2_dlygate4sd*

# Scan flops come in at layout, where each plain flop is swapped one for one.
set_dont_use sg13g2_sdf*

# Clock gates stand only where the RTL places them, so that scan_en reaches
# the test enable of every gate; the gate without test enable never appears.
set_dont_use sg13g2_lgcp_1

# The layout flow bars this flop too, so both steps keep to one set of cells.
set_dont_use sg13g2_dfrbp_2

# Nothing here needs three-state drivers or bus holders, and pads belong to
# the chip.
set_dont_use -quiet {sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_IOPad*}

# REGISTERS
# Registers keep their RTL names and are never merged, so the eight copies
# of the chord switch flag stay apart and the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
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

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/stroke_gen.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
