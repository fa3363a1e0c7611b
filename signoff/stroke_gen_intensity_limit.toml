include = ["signoff/stroke_gen.limits.toml", "signoff/stroke_gen.sources.toml", "signoff/stroke_gen.common.toml",
           "signoff/stroke_gen_intensity_limit.frozen.toml"]
design = "eco/intensity_limit/design.json"

[files]
synth = "build/eco/intensity_limit/synth/stroke_gen.v"
def = "build/eco/intensity_limit/layout/6_final.def"
gds = "build/eco/intensity_limit/layout/6_final.gds"

# ECO TARGETS
# Derived from the patch's size in the integration notes, before the first
# whole run: cones of 574 cells and 25 registers and clock gate, seven tree
# cells, and room for repair.
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
