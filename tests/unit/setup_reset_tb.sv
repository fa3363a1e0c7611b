// Forces the chord setup registers off their reset values at idle and checks that a core reset alone clears them.
`timescale 1ns / 1ps

// RESET REGISTERS
// Every register of the chord setup and its divider that the RTL clears in
// an (rst || abort) branch, with its reset value, for one setup multiplier.
// Each row is expanded once per step below with its own SETUP_REGISTER.
`define SETUP dut.u_chord_setup

`ifdef RELEASE_2_0
`define INCREMENT_REGISTERS
`else
`define INCREMENT_REGISTERS `SETUP_REGISTER(increment_ready, 0)
`endif

`define SETUP_REGISTERS \
  `INCREMENT_REGISTERS \
  `SETUP_REGISTER(sequence_valid, 0) \
  `SETUP_REGISTER(interval_count, 0) \
  `SETUP_REGISTER(tag_write, 0) \
  `SETUP_REGISTER(tag_read, 0) \
  `SETUP_REGISTER(in_flight, 0) \
  `SETUP_REGISTER(g_multiplier[0].issue_active, 0) \
  `SETUP_REGISTER(g_multiplier[0].issue_step, 1) \
  `SETUP_REGISTER(g_multiplier[0].issue_index, 0) \
  `SETUP_REGISTER(g_multiplier[0].tag1_valid, 0) \
  `SETUP_REGISTER(g_multiplier[0].tag2_valid, 0) \
  `SETUP_REGISTER(g_multiplier[0].tag3_valid, 0) \
  `SETUP_REGISTER(g_multiplier[0].chord_parity, 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[1], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[2], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[3], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[4], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[5], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[6], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[7], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[8], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[9], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[10], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[11], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[12], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[13], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[14], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[15], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[16], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[17], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[18], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[19], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[20], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[21], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[22], 0) \
  `SETUP_REGISTER(g_multiplier[0].stored_valid[23], 0) \
  `SETUP_REGISTER(difference_phase, 0) \
  `SETUP_REGISTER(end_presented, 0) \
  `SETUP_REGISTER(u_divider.count, 0)

module setup_reset_tb;

  // The release's clk_core period comes from its design file through make.
  localparam real CORE_PERIOD_NS = `CORE_PERIOD_NS;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_NS = 16 * CFG_PERIOD_NS;  // minimum length of either reset
  localparam int IDLE_CYCLES = 20;
  localparam int RELEASE_CYCLES = 4;               // synchronizer and one spare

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

  // The table holds the registers of one multiplier only.
  stroke_gen #(
    .SETUP_MULTIPLIERS (1)
  ) dut (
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

  // CHECKS
  int    checked = 0;
  int    not_forced = 0;
  int    not_reset = 0;
  int    kept = 0;
  string failed_names = "";

  function automatic logic [63:0] width_mask(int width);
    return width >= 64 ? '1 : (64'd1 << width) - 64'd1;
  endfunction

  // The forced value is the reset value with every bit inverted, so each
  // flop of the register is seen to change.
  function automatic logic [63:0] forced_value(int width, logic [63:0] reset_value);
    return ~reset_value & width_mask(width);
  endfunction

  task automatic check_forced(string name, int width, logic [63:0] value, logic [63:0] reset_value);
    if (value !== forced_value(width, reset_value)) begin
      not_forced++;
      $display("SETUP RESET force of %s did not take: %0h, forced %0h", name, value,
               forced_value(width, reset_value));
    end
  endtask

  task automatic check_reset(string name, int width, logic [63:0] value, logic [63:0] reset_value);
    checked++;
    if (value !== (reset_value & width_mask(width))) begin
      not_reset++;
      failed_names = {failed_names, " ", name};
      if (value === forced_value(width, reset_value)) begin
        kept++;
        $display("SETUP RESET kept %s = %0h, reset value %0h", name, value, reset_value);
      end else begin
        $display("SETUP RESET wrong %s = %0h, reset value %0h", name, value, reset_value);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    #(RESET_NS + 10.0);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;

    // Idle with run low
    repeat (IDLE_CYCLES) @(negedge clk_core);
    if (dut.run !== 1'b0 || dut.rst_core !== 1'b0) begin
      $display("SETUP RESET FAIL: the block is not idle (run %b, rst_core %b)", dut.run, dut.rst_core);
      $fatal(1, "no idle before the forces");
    end

    // Force every register off its reset value
    // Force, release and check fall in one low phase of clk_core, so no
    // clock edge meets a register while it is forced.
    #(CORE_PERIOD_NS / 8);
`define SETUP_REGISTER(path, reset) force `SETUP.path = forced_value($bits(`SETUP.path), reset);
    `SETUP_REGISTERS
`undef SETUP_REGISTER
    #0.1;
`define SETUP_REGISTER(path, reset) release `SETUP.path;
    `SETUP_REGISTERS
`undef SETUP_REGISTER
    #0.1;
`define SETUP_REGISTER(path, reset) check_forced(`"path`", $bits(`SETUP.path), `SETUP.path, reset);
    `SETUP_REGISTERS
`undef SETUP_REGISTER

    // Core reset alone
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    repeat (RELEASE_CYCLES) @(negedge clk_core);
    if (dut.rst_core !== 1'b0) begin
      $display("SETUP RESET FAIL: the core reset did not end (rst_core %b)", dut.rst_core);
      $fatal(1, "core reset still asserted");
    end

    // Reset values
`define SETUP_REGISTER(path, reset) check_reset(`"path`", $bits(`SETUP.path), `SETUP.path, reset);
    `SETUP_REGISTERS
`undef SETUP_REGISTER

    // VERDICT
    $display("SETUP RESET checked %0d registers", checked);
    if (checked == 0 || not_forced != 0 || not_reset != 0) begin
      $display("SETUP RESET FAIL: %0d forces did not take, %0d registers not reset (%0d kept the forced value):%s",
               not_forced, not_reset, kept, failed_names);
      $fatal(1, "setup registers not reset");
    end
    $display("SETUP RESET PASS");
    $finish;
  end

endmodule

`undef SETUP_REGISTERS
`undef INCREMENT_REGISTERS
`undef SETUP
