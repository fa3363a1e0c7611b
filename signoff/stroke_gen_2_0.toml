include = ["signoff/stroke_gen.limits.toml", "signoff/stroke_gen.sources.toml", "signoff/stroke_gen.common.toml"]
design = "design_2_0.json"

[files]
synth = "build/v2/synth/stroke_gen.v"
def = "build/v2/layout/6_final.def"
gds = "build/v2/layout/6_final.gds"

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
