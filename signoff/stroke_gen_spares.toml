include = ["signoff/stroke_gen.limits.toml", "signoff/stroke_gen.sources.toml", "signoff/stroke_gen.common.toml"]
design = "eco/intensity_limit/design.json"

[files]
synth = "build/eco/intensity_limit/synth/stroke_gen.v"
def = "build/spares/layout/6_final.def"
gds = "build/spares/layout/6_final.gds"

# The released 1.1 layout, with spare groups added in the sites of its fill.
[frozen]
start = "build/eco/intensity_limit/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "netlist: the spare cells, their tie cells and tie nets are the change of release 1.2, all named spare_gNNN_*; no released cell or connection is excepted"

# SPARE TARGETS
# Set from the plan in the floorplan notes (Spare cells) before the first
# run: 110 groups of 17 spares and 2 ties, and the 220 tie nets with the
# released nets whose wires pass where a spare's pins need their access.
[[goal]]
figure = "cells_added"
max = 2090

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
max = 700
