include = ["signoff/stroke_gen.limits.toml", "signoff/stroke_gen.sources.toml", "signoff/stroke_gen.common.toml"]
design = "design.json"

[files]
synth = "build/synth/stroke_gen.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"
