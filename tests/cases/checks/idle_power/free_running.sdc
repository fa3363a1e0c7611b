create_clock -name clk_core -period 8.70 [get_ports clk_core]
