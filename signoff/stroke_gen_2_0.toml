include = ["signoff/stroke_gen.limits.toml", "signoff/stroke_gen.sources.toml", "signoff/stroke_gen.common.toml"]
design = "design_2_0.json"

[files]
synth = "build/v2/mend/stroke_gen.v"
def = "build/v2/mend/6_final.def"
gds = "build/v2/mend/6_final.gds"

# The released layout, changed in metal alone by the register port's mend
# (flow/mend_connect.tcl).
[frozen]
start = "build/v2/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_reg_port.request_released$_DFFE_PP_", "spare_g070_08_a21oi_1", "spare_g070_16_inv_1"]
reason = "netlist: the cells whose pins the mend moves onto other nets: the D pin of request_released, from the released gate _79542_ to the a21oi, and the inverter and a21oi of the spare group nearest the flag, off its ties. The output of _79542_ is left open and its net removed, which the check does not count as a change. Every other cell and connection is as released"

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
# Set from the power plan in the floorplan notes (Power recovery) before the
# first run: the plan expects about 13 mW at full load, and the setup slack
# of release 1.3 must hold.
[[goal]]
figure = "power_mw"
max = 16.0

[[goal]]
figure = "setup_slack_ns"
min = 0.56
