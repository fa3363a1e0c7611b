# The long-list derivative of stroke_gen (release 4.0): list banks of 1024
# entries in four 1024x32 SRAMs, with the specification's limits at 115 MHz.
# The clocks, port delays, shift clocks, layers, IR drop, size and throughput
# are those of the 115 MHz grade. The outline follows from the derivative's
# own frozen netlist by the rule of 52 % starting utilization at 1.5:1.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_steps_per_kcycle"
min = 1000

# Outline frozen at the derivative's RTL freeze: 52 % starting utilization at
# 1.5:1 gives a core of 2,036.64 x 1,360.80 um and a die of
# 2,056.80 x 1,383.48 um.
[[goal]]
figure = "die_area_um2"
max = 2845600
