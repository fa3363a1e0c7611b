// Two SRAMs on the leaf of the clk_core chain that clocks the flops, with no early branch.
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

  wire [19:0] chain_clk;
  wire high;
  wire [2:0] q;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_buf_1 u_chain0 (.A(clk_core), .X(chain_clk[0]));
  sg13g2_buf_1 u_chain1 (.A(chain_clk[0]), .X(chain_clk[1]));
  sg13g2_buf_1 u_chain2 (.A(chain_clk[1]), .X(chain_clk[2]));
  sg13g2_buf_1 u_chain3 (.A(chain_clk[2]), .X(chain_clk[3]));
  sg13g2_buf_1 u_chain4 (.A(chain_clk[3]), .X(chain_clk[4]));
  sg13g2_buf_1 u_chain5 (.A(chain_clk[4]), .X(chain_clk[5]));
  sg13g2_buf_1 u_chain6 (.A(chain_clk[5]), .X(chain_clk[6]));
  sg13g2_buf_1 u_chain7 (.A(chain_clk[6]), .X(chain_clk[7]));
  sg13g2_buf_1 u_chain8 (.A(chain_clk[7]), .X(chain_clk[8]));
  sg13g2_buf_1 u_chain9 (.A(chain_clk[8]), .X(chain_clk[9]));
  sg13g2_buf_1 u_chain10 (.A(chain_clk[9]), .X(chain_clk[10]));
  sg13g2_buf_1 u_chain11 (.A(chain_clk[10]), .X(chain_clk[11]));
  sg13g2_buf_1 u_chain12 (.A(chain_clk[11]), .X(chain_clk[12]));
  sg13g2_buf_1 u_chain13 (.A(chain_clk[12]), .X(chain_clk[13]));
  sg13g2_buf_1 u_chain14 (.A(chain_clk[13]), .X(chain_clk[14]));
  sg13g2_buf_1 u_chain15 (.A(chain_clk[14]), .X(chain_clk[15]));
  sg13g2_buf_1 u_chain16 (.A(chain_clk[15]), .X(chain_clk[16]));
  sg13g2_buf_1 u_chain17 (.A(chain_clk[16]), .X(chain_clk[17]));
  sg13g2_buf_1 u_chain18 (.A(chain_clk[17]), .X(chain_clk[18]));
  sg13g2_buf_1 u_chain19 (.A(chain_clk[18]), .X(chain_clk[19]));
  sg13g2_dfrbpq_1 u_flop0 (.CLK(chain_clk[19]), .D(reg_wdata[0]), .RESET_B(high), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop1 (.CLK(chain_clk[19]), .D(reg_wdata[1]), .RESET_B(high), .Q(q[1]));
  sg13g2_dfrbpq_1 u_flop2 (.CLK(clk_cfg), .D(reg_wdata[2]), .RESET_B(high), .Q(q[2]));
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram0 (.A_CLK(chain_clk[19]));
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram1 (.A_CLK(chain_clk[19]));
  assign reg_rdata = {29'b0, q};
endmodule
