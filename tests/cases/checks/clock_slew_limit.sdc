create_clock -name clk_core -period 8.70 [get_ports clk_core]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
# A limit of 1 ps, which no clock pin meets.
set_max_transition 0.001 -clock_path [get_clocks {clk_core clk_cfg}]
