include = ["signoff/stroke_gen.limits.toml", "signoff/stroke_gen.sources.toml", "signoff/stroke_gen.common.toml"]
design = "eco/blank/design.json"

[files]
synth = "build/blank/synth/stroke_gen.v"
def = "build/blank/layout/6_final.def"
gds = "build/blank/layout/6_final.gds"

# The released 1.2 layout, changed in metal alone.
[frozen]
start = "build/spares/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist"]
except = [
    "spare_g040_00_sdfrbpq_1", "spare_g040_02_mux2_1", "spare_g040_05_buf_4", "spare_g040_08_a21oi_1",
    "spare_g040_10_and2_1", "spare_g040_11_nand2_1", "spare_g040_13_nor2_1", "spare_g040_16_inv_1",
    "spare_g043_13_nor2_1", "spare_g043_14_nor2_1",
    "spare_g040_t0_net", "spare_g040_t1_net", "spare_g043_t1_net",
    "_000886_", "_000948_", "eco_net_78", "u_reg_bridge.access_wdata[1]", "net7678", "clknet_leaf_20_clk_core",
    "scan_en_net_4_0", "u_config_regs.commit_refused", "eco_net_632", "_006200_", "_006199_", "_006198_",
    "net2751", "net2753",
]
reason = "netlist and clock_tree: the ten spares that the change uses, the three tie nets that lose their pins, and the 14 released nets whose pins change (integration notes, Release 1.3: host blanking); clknet_leaf_20_clk_core gains the BLANK register as a sink; every other spare, cell and connection is kept"

# TARGETS
# Set from the plan in the integration notes before the first run: no cell
# added, removed, resized or moved, and the 27 planned nets with room for
# 73 released nets moved aside.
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
max = 100
