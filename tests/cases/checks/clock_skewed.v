// One clk_core flop behind seven buffers, the other straight from the port.
module stroke_gen (clk_core, rst_core_n, clk_cfg, rst_cfg_n, reg_req, reg_write, reg_addr,
    reg_wdata, reg_ack, reg_rdata, frame_sync, dac_x, dac_y, dac_intensity, dac_valid, scan_en,
    scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input clk_cfg;
  input rst_cfg_n;
  input reg_req;
  input reg_write;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input frame_sync;
  output [15:0] dac_x;
  output [15:0] dac_y;
  output [11:0] dac_intensity;
  output dac_valid;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire [6:0] delayed_clk;
  wire high;
  wire [2:0] q;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_buf_1 u_delay0 (.A(clk_core), .X(delayed_clk[0]));
  sg13g2_buf_1 u_delay1 (.A(delayed_clk[0]), .X(delayed_clk[1]));
  sg13g2_buf_1 u_delay2 (.A(delayed_clk[1]), .X(delayed_clk[2]));
  sg13g2_buf_1 u_delay3 (.A(delayed_clk[2]), .X(delayed_clk[3]));
  sg13g2_buf_1 u_delay4 (.A(delayed_clk[3]), .X(delayed_clk[4]));
  sg13g2_buf_1 u_delay5 (.A(delayed_clk[4]), .X(delayed_clk[5]));
  sg13g2_buf_1 u_delay6 (.A(delayed_clk[5]), .X(delayed_clk[6]));
  sg13g2_dfrbpq_1 u_flop0 (.CLK(clk_core), .D(reg_wdata[0]), .RESET_B(high), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop1 (.CLK(delayed_clk[6]), .D(reg_wdata[1]), .RESET_B(high), .Q(q[1]));
  sg13g2_dfrbpq_1 u_flop2 (.CLK(clk_cfg), .D(reg_wdata[2]), .RESET_B(high), .Q(q[2]));
  assign reg_rdata = {29'b0, q};
endmodule
