include = ["signoff/stroke_gen_list1024.limits.toml", "signoff/stroke_gen_4_0.sources.toml", "signoff/stroke_gen_4_0.common.toml"]
design = "design_4_0.json"

[files]
synth = "build/v4/synth/stroke_gen.v"
def = "build/v4/layout/6_final.def"
gds = "build/v4/layout/6_final.gds"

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
