# The 150 MHz speed grade of stroke_gen: the specification's limits with
# clk_core at 150 MHz (6.667 ns, 3 % setup uncertainty) at the slow corner.
# The outline, layers, IR drop, register port, port delays, shift clocks and
# throughput are those of the 115 MHz grade.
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
period_ns = 6.667
uncertainty_ns = [0.05, 0.200]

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

# The outline frozen at RTL freeze of the 115 MHz grade.
[[goal]]
figure = "die_area_um2"
max = 2358800

# Full-load power with the workload simulated at 6.667 ns: at most 10 %
# more energy per step than the 115 MHz grade's 13.18 mW at 115 MHz.
[[goal]]
figure = "power_mw"
max = 18.9
