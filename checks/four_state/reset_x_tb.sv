// Holds both resets for their minimum length and watches the control outputs for unknowns.
`timescale 1ns / 1ps

module reset_x_tb;

  // The release's clk_core period, from its design file (run.tcl); a build
  // without it does not compile, so the check fails.
  localparam real CORE_PERIOD_NS = `CORE_PERIOD_NS;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_NS = 16 * CFG_PERIOD_NS;  // minimum length of either reset
  localparam int CORE_CYCLES = 400;
  localparam int CFG_CYCLES = 170;

  // DESIGN
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        frame_sync = 1'b0;
  logic [15:0] dac_x;
  logic [15:0] dac_y;
  logic [11:0] dac_intensity;
  logic        dac_valid;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  stroke_gen dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .frame_sync    (frame_sync),
    .dac_x         (dac_x),
    .dac_y         (dac_y),
    .dac_intensity (dac_intensity),
    .dac_valid     (dac_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The clocks start out of phase, as two asynchronous clocks would.
  initial begin
    #3.1;
    forever #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  end

  initial begin
    #7.3;
    forever #(CFG_PERIOD_NS / 2) clk_cfg = ~clk_cfg;
  end

  // RESETS
  // Both are asserted from the start and released apart, away from any edge.
  logic checking = 1'b0;

  initial begin
    #(RESET_NS + 10.0);
    rst_cfg_n = 1'b1;
    #(2.3 * CORE_PERIOD_NS);
    rst_core_n = 1'b1;
    checking = 1'b1;
  end

  // CHECKS
  // Outputs are sampled on the falling edge of their clock, half a period
  // after they were registered.
  int core_samples = 0;
  int cfg_samples = 0;
  int core_unknown = 0;
  int cfg_unknown = 0;
  int data_while_idle = 0;

  always @(negedge clk_core) begin
    if (checking && core_samples < CORE_CYCLES) begin
      core_samples++;
      if ($isunknown({dac_valid, dac_x, dac_y, dac_intensity, scan_out[7:1]})) begin
        core_unknown++;
        if (core_unknown <= 5) begin
          $display("RESETX %t clk_core outputs unknown: valid %b x %h y %h intensity %h scan_out %b",
                   $realtime, dac_valid, dac_x, dac_y, dac_intensity, scan_out);
        end
      end else if (!dac_valid && (dac_x != 0 || dac_y != 0 || dac_intensity != 0)) begin
        data_while_idle++;
        if (data_while_idle <= 5) begin
          $display("RESETX %t display data while dac_valid is low: x %h y %h intensity %h",
                   $realtime, dac_x, dac_y, dac_intensity);
        end
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (checking && cfg_samples < CFG_CYCLES) begin
      cfg_samples++;
      if ($isunknown({reg_ack, scan_out[0]})) begin
        cfg_unknown++;
        if (cfg_unknown <= 5) begin
          $display("RESETX %t clk_cfg outputs unknown: reg_ack %b scan_out[0] %b", $realtime, reg_ack, scan_out[0]);
        end
      end
    end
  end

  // VERDICT
  initial begin
    wait (core_samples == CORE_CYCLES && cfg_samples == CFG_CYCLES);
    $display("RESETX samples %0d clk_core %0d clk_cfg, unknown %0d clk_core %0d clk_cfg, data while idle %0d",
             core_samples, cfg_samples, core_unknown, cfg_unknown, data_while_idle);
    if (core_unknown == 0 && cfg_unknown == 0 && data_while_idle == 0) begin
      $display("RESETX PASS");
    end else begin
      $error("RESETX FAIL");
    end
    $finish;
  end

endmodule
