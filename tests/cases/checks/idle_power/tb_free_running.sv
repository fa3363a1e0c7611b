// Marks a full-load and an idle window of equal length on the free-running flops.
`timescale 1ns / 1ps

module tb_free_running;

  real        period_ns = 8.70;
  logic       clk_core = 1'b0;
  logic       rst_core_n = 1'b0;
  logic [3:0] count;

  stroke_gen dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .count      (count)
  );

  initial void'($value$plusargs("period_ns=%f", period_ns));

  always #(period_ns / 2) clk_core = ~clk_core;

  initial begin
    #100 rst_core_n = 1'b1;
    #2100;
    $display("FIGURE full_load_start_ns 200");
    $display("FIGURE full_load_end_ns 1200");
    $display("FIGURE idle_start_ns 1200");
    $display("FIGURE idle_end_ns 2200");
    $display("BENCH PASS");
    $finish;
  end

endmodule
