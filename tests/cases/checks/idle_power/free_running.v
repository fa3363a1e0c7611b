// Four toggle flops on the ungated core clock, which switch as much at idle as at full load.
module stroke_gen (clk_core, rst_core_n, count);
  input clk_core;
  input rst_core_n;
  output [3:0] count;
  wire [3:0] next;

  sg13g2_inv_1 u_next0 (.A(count[0]), .Y(next[0]));
  sg13g2_inv_1 u_next1 (.A(count[1]), .Y(next[1]));
  sg13g2_inv_1 u_next2 (.A(count[2]), .Y(next[2]));
  sg13g2_inv_1 u_next3 (.A(count[3]), .Y(next[3]));
  sg13g2_dfrbpq_1 u_count0 (.CLK(clk_core), .D(next[0]), .RESET_B(rst_core_n), .Q(count[0]));
  sg13g2_dfrbpq_1 u_count1 (.CLK(clk_core), .D(next[1]), .RESET_B(rst_core_n), .Q(count[1]));
  sg13g2_dfrbpq_1 u_count2 (.CLK(clk_core), .D(next[2]), .RESET_B(rst_core_n), .Q(count[2]));
  sg13g2_dfrbpq_1 u_count3 (.CLK(clk_core), .D(next[3]), .RESET_B(rst_core_n), .Q(count[3]));
endmodule
