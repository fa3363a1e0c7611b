# CLOCKS
# Scan shift runs both clocks at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg}]

# Clock-path slew limit, derived in the floorplan notes (Clock tree). The
# tree is built to it at the slow corner.
set_max_transition -clock_path 0.23 [get_clocks {clk_core clk_cfg}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode: scan_en opens every clock gate and holds the SRAMs disabled,
# and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports reg_*]
set_load 0.010 [get_ports {frame_sync dac_*}]
set_load 0.010 [get_ports scan_out*]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the clock before that.
source /opt/signoff/sdc.tcl
set cfg_clock [at_mean_arrival clk_cfg]
set core_clock [at_mean_arrival clk_core]

# REGISTER PORT (clk_cfg)
# The functional budgets stand in shift mode too, so that no port is left
# open while the chains shift.
set host_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set host_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_clock -max 10.0 $host_inputs
set_input_delay {*}$cfg_clock -min 0.0 $host_inputs
set_output_delay {*}$cfg_clock -max 10.0 $host_outputs
set_output_delay {*}$cfg_clock -min 0.0 $host_outputs

# FRAME SYNC (clk_core)
set_input_delay {*}$core_clock -max 3.9 [get_ports frame_sync]
set_input_delay {*}$core_clock -min 0.0 [get_ports frame_sync]

# DISPLAY OUTPUT (clk_core)
set display_outputs [get_ports dac_*]
set_output_delay {*}$core_clock -max 3.5 $display_outputs
set_output_delay {*}$core_clock -min 0.0 $display_outputs

# SCAN PORTS
# Chain 0 runs on clk_cfg and the other chains on clk_core. The tester gets
# a quarter of the shift period on each side.
set_input_delay {*}$cfg_clock -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg_clock -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# RESET INPUTS
# Both resets are asynchronous and enter a two-flop synchronizer in their own
# domain. The wire to the first stage keeps its functional bound, one
# functional period of that clock, and hold has no meaning for an input
# without a clock.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_core_n]
# Hold is not checked on the asynchronous core reset input.
set_false_path -hold -from [get_ports rst_core_n]
# The clk_cfg reset keeps one functional clk_cfg period, as above.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_cfg_n]
# Hold is not checked on the asynchronous clk_cfg reset input.
set_false_path -hold -from [get_ports rst_cfg_n]

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_cfg stay asynchronous in shift mode, and the chains never
# mix them. Each crossing keeps its functional bound of one functional
# clk_core period, whatever the clock tree adds, and none has a hold check.
set crossing_bound 6.667

# The request level from the port reaches the bridge's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_cells u_reg_bridge.u_sync_request.first_stage*]
# No hold check on the request level between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_cells u_reg_bridge.u_sync_request.first_stage*]

# The acknowledge level from the bridge reaches the port's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_reg_port.u_sync_ack.first_stage*]
# No hold check on the acknowledge level between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_reg_port.u_sync_ack.first_stage*]

# The synchronized clk_cfg reset tells the bridge that the port is in reset.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_cells u_reg_bridge.u_sync_cfg_reset.first_stage*]
# No hold check on the clk_cfg reset indication between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_cells u_reg_bridge.u_sync_cfg_reset.first_stage*]

# The synchronized clk_core reset tells the port that the core is in reset.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_reg_port.u_sync_core_reset.first_stage*]
# No hold check on the clk_core reset indication between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_reg_port.u_sync_core_reset.first_stage*]

# The request fields are held still from before the request level rises
# until the acknowledge is seen, and the bridge samples them only behind its
# synchronized request, two clk_core cycles later at the earliest.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_reg_port.hold_*] -to [get_clocks clk_core]
# No hold check on the held request fields between asynchronous clocks.
set_false_path -hold -from [get_cells u_reg_port.hold_*] -to [get_clocks clk_core]

# The read data are held still from before the acknowledge level rises, and
# the port samples them only behind its synchronized acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_reg_bridge.read_hold*] -to [get_clocks clk_cfg]
# No hold check on the held read data between asynchronous clocks.
set_false_path -hold -from [get_cells u_reg_bridge.read_hold*] -to [get_clocks clk_cfg]
