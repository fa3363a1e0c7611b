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
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
    "spare_g040_00_sdfrbpq_1", "spare_g040_02_mux2_1", "spare_g040_05_buf_4", "spare_g040_08_a21oi_1",
    "spare_g040_10_and2_1", "spare_g040_11_nand2_1", "spare_g040_13_nor2_1", "spare_g040_16_inv_1",
    "spare_g043_13_nor2_1", "spare_g043_14_nor2_1",
    "rebuffer2752", "_077774_", "_077778_", "_077779_", "_077780_", "_077781_", "_077783_", "_077784_", "_077785_",
    "u_reg_bridge.read_hold[1]$_DFF_P_", "u_frame_ctrl.launch_check$_SDFF_PP0_",
]
reason = "netlist: the check names the cells whose pins changed: the ten spares that the change uses and the eleven released cells whose inputs it moves, which are the nine gates of the intensity register's enable (from _006199_, _006198_, net2751 and _006200_ to blank_enable_a, blank_enable_b and net2753), the read data register of bit 1 (from eco_net_632 to blank_read) and the scan successor of the BLANK register, launch_check (from u_config_regs.commit_refused to blank_q). The released nets that gain loads (_000886_, _000948_, eco_net_78, u_reg_bridge.access_wdata[1], net7678, clknet_leaf_20_clk_core, eco_scan_en_net_3, u_config_regs.commit_refused, eco_net_632, _006200_) and the tie nets that lose them (spare_g040_t0_net, spare_g040_t1_net, spare_g043_t1_net) show only through these cells, since the check prints cells and a net's name matches none of them. clock_tree: the BLANK register is a new sink of clknet_leaf_20_clk_core. Every other spare, cell and connection is kept (integration notes, Release 1.3: host blanking)"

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
