include = ["signoff/stroke_gen_150mhz.limits.toml", "signoff/stroke_gen.sources.toml", "signoff/stroke_gen_3_0.common.toml"]

# The 3.0 RTL and bench at 6.660 ns, where every bench run passes, for the
# coverage and mutants that cannot start at 6.667 ns (design review N9).
# make v3-bench-stand-in writes the design file from design_3_0.json.
design = "build/v3/stand_in/design_3_0.json"

[files]
synth = "build/v3/synth/stroke_gen.v"
def = "build/v3/layout/6_final.def"
gds = "build/v3/layout/6_final.gds"
