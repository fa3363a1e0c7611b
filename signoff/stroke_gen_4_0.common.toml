# The layout is built on the kit's own technology and cell LEFs, whose via
# rules differ from the flow platform's copy.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/stroke_gen_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stroke_gen_shift.sdc"]

# PORTS
# The specification's port budgets hold in functional mode. These entries
# cover the ports that it leaves out there (clocks, resets and scan) and
# every port in shift mode, with the drivers, loads and budgets that the
# constraints give.
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "frame_sync"
modes = ["shift"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# CLOCK DOMAIN CROSSINGS
# Functional mode. The reg_port instances run on clk_cfg, reg_bridge and the
# rest of the core on clk_core.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each passed through a two-flop synchronizer in its own domain and used as a synchronous reset behind it"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_bridge.ack_level"]
modes = ["func"]
reason = "request and acknowledge levels of the four-phase handshake, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync_rst_core.q", "u_sync_rst_cfg.q"]
modes = ["func"]
reason = "each domain's synchronized reset, which the other side of the bridge sees through a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_wdata"]
modes = ["func"]
reason = "request fields, held still from before the request level rises until the acknowledge is seen; the bridge captures them only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_hold"]
modes = ["func"]
reason = "read data, held still from before the acknowledge level rises; the port registers them only behind its synchronized acknowledge"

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
