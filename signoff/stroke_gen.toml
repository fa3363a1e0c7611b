include = "signoff/stroke_gen.limits.toml"
design = "design.json"

[files]
synth = "build/synth/stroke_gen.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/stroke_gen_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stroke_gen_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement; the RTL has the ports, with scan_out tied low"

# POWER
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
