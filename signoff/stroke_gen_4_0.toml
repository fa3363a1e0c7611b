include = ["signoff/stroke_gen_list1024.limits.toml", "signoff/stroke_gen_4_0.sources.toml", "signoff/stroke_gen_4_0.common.toml"]
design = "design_4_0.json"

[files]
synth = "build/v4/mend/stroke_gen.v"
def = "build/v4/mend/6_final.def"
gds = "build/v4/mend/6_final.gds"

# The released layout, changed in metal alone by the register port's mend
# (flow/mend_connect.tcl).
[frozen]
start = "build/v4/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_reg_port.request_released$_DFFE_PP_", "spare_g088_08_a21oi_1", "spare_g088_16_inv_1"]
reason = "netlist: the cells whose pins the mend moves onto other nets: the D pin of request_released, from the released gate _079988_ to the a21oi, and the inverter and a21oi of the spare group nearest the flag, off its ties. The output of _079988_ is left open and its net removed, which the check does not count as a change. Every other cell and connection is as released"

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
# The outline follows from the frozen 4.0 netlist by the rule of 52 %
# starting utilization at 1.5:1 (floorplan notes, Release 4.0): a core of
# 2,036.64 x 1,360.80 um and a die of 2,056.80 x 1,383.48 um.
[[goal]]
figure = "die_area_um2"
max = 2845600

# Set from the power plan in the floorplan notes (Release 4.0) before the
# first layout run: the plan expects about 13.6 mW at full load.
[[goal]]
figure = "power_mw"
max = 15.0
