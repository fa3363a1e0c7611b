// Eight two-flop chains; the clock gate of chain 3 is not opened by scan_en.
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
  wire low;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_slgcp_1 u_gate (.CLK(clk_core), .GATE(low), .SCE(low), .GCLK(gated_clk));
  wire q0_0;
  wire d0_1;
  sg13g2_sdfrbpq_1 u_chain0_0 (.CLK(clk_cfg), .D(low), .RESET_B(rst_cfg_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0_0));
  assign d0_1 = q0_0;
  sg13g2_sdfrbpq_1 u_chain0_1 (.CLK(clk_cfg), .D(low), .RESET_B(rst_cfg_n), .SCD(d0_1), .SCE(scan_en), .Q(scan_out[0]));
  wire q1_0;
  wire d1_1;
  sg13g2_sdfrbpq_1 u_chain1_0 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q1_0));
  assign d1_1 = q1_0;
  sg13g2_sdfrbpq_1 u_chain1_1 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(d1_1), .SCE(scan_en), .Q(scan_out[1]));
  wire q2_0;
  wire d2_1;
  sg13g2_sdfrbpq_1 u_chain2_0 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(q2_0));
  sg13g2_buf_1 u_chain2_buf (.A(q2_0), .X(d2_1));
  sg13g2_sdfrbpq_1 u_chain2_1 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(d2_1), .SCE(scan_en), .Q(scan_out[2]));
  wire q3_0;
  wire d3_1;
  sg13g2_sdfrbpq_1 u_chain3_0 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(q3_0));
  assign d3_1 = q3_0;
  sg13g2_sdfrbpq_1 u_chain3_1 (.CLK(gated_clk), .D(low), .RESET_B(rst_core_n), .SCD(d3_1), .SCE(scan_en), .Q(scan_out[3]));
  wire q4_0;
  wire d4_1;
  sg13g2_sdfrbpq_1 u_chain4_0 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(q4_0));
  assign d4_1 = q4_0;
  sg13g2_sdfrbpq_1 u_chain4_1 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(d4_1), .SCE(scan_en), .Q(scan_out[4]));
  wire q5_0;
  wire d5_1;
  sg13g2_sdfrbpq_1 u_chain5_0 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(q5_0));
  sg13g2_inv_1 u_chain5_inv (.A(q5_0), .Y(d5_1));
  sg13g2_sdfrbpq_1 u_chain5_1 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(d5_1), .SCE(scan_en), .Q(scan_out[5]));
  wire q6_0;
  wire d6_1;
  sg13g2_sdfrbpq_1 u_chain6_0 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(q6_0));
  assign d6_1 = q6_0;
  sg13g2_sdfrbpq_1 u_chain6_1 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(d6_1), .SCE(scan_en), .Q(scan_out[6]));
  wire q7_0;
  wire d7_1;
  sg13g2_sdfrbpq_1 u_chain7_0 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(q7_0));
  assign d7_1 = q7_0;
  sg13g2_sdfrbpq_1 u_chain7_1 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(d7_1), .SCE(scan_en), .Q(scan_out[7]));
endmodule
