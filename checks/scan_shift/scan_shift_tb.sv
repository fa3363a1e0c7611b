// Shifts a pattern through every scan chain of a netlist and checks its arrival.
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;  // shift mode runs both clocks at 25 MHz
  localparam int PATTERN_BITS = 96;

  // DESIGN
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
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
  logic        scan_en = 1'b1;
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

  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) clk_cfg = ~clk_cfg;

  // PATTERNS
  // Each chain gets its own 16-bit LFSR sequence, so a chain that is one
  // flop longer or shorter than traced, or joined to another chain's port,
  // shows mismatches.
  function automatic logic pattern_bit(int chain, int position);
    logic [15:0] state;
    state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int step = 0; step <= position; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  // SHIFT
  int longest;
  int cycles;
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic expected;
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      compared[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + PATTERN_BITS;

    // Inputs change and outputs are sampled while the clocks are low, so
    // cycle t sees the state after t shift edges.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - CHAIN_LENGTH[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = pattern_bit(chain, position) ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(negedge clk_core);
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] == PATTERN_BITS) begin
        $display("SHIFT chain %0d length %0d: %0d bits arrived", chain, CHAIN_LENGTH[chain], compared[chain]);
      end else begin
        $display("SHIFT chain %0d length %0d: %0d of %0d bits wrong, first at cycle %0d",
                 chain, CHAIN_LENGTH[chain], errors[chain], compared[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SHIFT PASS %0d chains", CHAINS);
    end else begin
      $error("SHIFT FAIL %0d chains", failed);
    end
    $finish;
  end

endmodule
