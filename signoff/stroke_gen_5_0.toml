include = ["signoff/stroke_gen.limits.toml", "signoff/stroke_gen_5_0.sources.toml", "signoff/stroke_gen.common.toml"]
design = "design_5_0.json"

[files]
synth = "build/v5/mend/stroke_gen.v"
def = "build/v5/mend/6_final.def"
gds = "build/v5/mend/6_final.gds"

# The released layout, changed in metal alone by the register port's mend
# (flow/mend_connect.tcl).
[frozen]
start = "build/v5/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_reg_port.request_released$_DFFE_PP_", "spare_g089_08_a21oi_1", "spare_g089_16_inv_1"]
reason = "netlist: the cells whose pins the mend moves onto other nets: the D pin of request_released, from the released gate _69919_ to the a21oi, and the inverter and a21oi of the spare group nearest the flag, off its ties. The output of _69919_ is left open and its net removed, which the check does not count as a change. Every other cell and connection is as released"

# MEND TARGETS
# Set from the mend's plan before its first whole run: no cell added,
# removed, resized or moved, and seven planned nets with room for released
# nets moved aside.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# TARGETS
# Set before the first layout run. The candidates measured on their units
# alone saved 42,346 um2 (run 030); the flat synthesis of the frozen 5.0
# netlist gives 41,749 cells and 663,059 um2, 7.0 % under 2.0's 713,148
# (run 031), short of the release's 10 %. The cell area bound adds 2.0's
# layout cells beyond synthesis (scan, tree, repair, spares and taps,
# 225,307 um2) scaled by the flops, 6,783 against 6,932. The netlist that
# sign-off reads holds the register port's mend too, two gates more.
[[goal]]
figure = "synth_cells"
max = 41751

[[goal]]
figure = "cell_area_um2"
max = 885000

# The outline of the frozen netlist by the rule of 52 % starting
# utilization at 1.5:1: a core of 1,814.88 x 1,209.60 um and a die of
# 1,835.04 x 1,232.28 um (floorplan notes, Release 5.0).
[[goal]]
figure = "die_area_um2"
max = 2261300

# Full-load power no higher than 2.0's (run 022), and 2.0's setup margin,
# which a later metal-only change spends.
[[goal]]
figure = "power_mw"
max = 13.18

[[goal]]
figure = "setup_slack_ns"
min = 0.56
