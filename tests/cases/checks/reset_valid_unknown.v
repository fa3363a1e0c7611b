// Display valid comes from a flop that holds its unknown start value.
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

  wire low;
  wire high;
  wire valid;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_dfrbpq_1 u_valid (.CLK(clk_core), .D(valid), .RESET_B(high), .Q(valid));
  assign dac_valid = valid;
  assign reg_rdata = {32{low}};
  assign dac_x = {16{low}};
  assign dac_y = {16{low}};
  assign dac_intensity = {12{low}};
  assign scan_out = {8{low}};
  assign reg_ack = low;
endmodule
