include = ["signoff/stroke_gen_150mhz.limits.toml", "signoff/stroke_gen.sources.toml", "signoff/stroke_gen_3_0.common.toml"]
design = "design_3_0.json"

[files]
synth = "build/v3/synth/stroke_gen.v"
def = "build/v3/layout/6_final.def"
gds = "build/v3/layout/6_final.gds"

# TARGETS
# Set from the timing plan in the floorplan notes (Release 3.0: 150 MHz)
# before the first layout run. The plan expects every path class to close
# with at least this margin at the slow corner.
[[goal]]
figure = "setup_slack_ns"
min = 0.10
