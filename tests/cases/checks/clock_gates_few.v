// Three of five flops behind the clock gate, two clocked from the port.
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

  wire gated_clk;
  wire buffered_clk;
  wire high;
  wire [4:0] q;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_slgcp_1 u_gate (.CLK(clk_core), .GATE(frame_sync), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_buf_1 u_clock_buffer (.A(clk_core), .X(buffered_clk));
  sg13g2_dfrbpq_1 u_flop0 (.CLK(gated_clk), .D(reg_wdata[0]), .RESET_B(high), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop1 (.CLK(gated_clk), .D(reg_wdata[1]), .RESET_B(high), .Q(q[1]));
  sg13g2_dfrbpq_1 u_flop2 (.CLK(gated_clk), .D(reg_wdata[2]), .RESET_B(high), .Q(q[2]));
  sg13g2_dfrbpq_1 u_flop3 (.CLK(buffered_clk), .D(reg_wdata[3]), .RESET_B(high), .Q(q[3]));
  sg13g2_dfrbpq_1 u_flop4 (.CLK(clk_cfg), .D(reg_wdata[4]), .RESET_B(high), .Q(q[4]));
  assign reg_rdata = {27'b0, q};
endmodule
