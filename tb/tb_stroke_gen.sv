// Self-checking top-level testbench of the stroke generator.
module tb_stroke_gen #(
  parameter real ERROR_BOUND = stroke_model_pkg::ERROR_BOUND_LSB
);

  import tb_stroke_pkg::*;

  localparam real CFG_PERIOD = 20.0;

  // CLOCKS
  // clk_core runs at the period given by +period_ns; clk_cfg starts at a
  // phase that follows the seed, as two asynchronous clocks would.
  real core_period = 8.70;
  real cfg_phase = 3.3;
  real watchdog_ns = 4.0e6;
  string test_name = "";
  int seed = 1;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  stroke_bench bench;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.70;
    forever begin
      #(core_period / 2.0);
      clk_core = !clk_core;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cfg_phase = 1.0 + (seed % 13) * 1.37;
    #(cfg_phase);
    forever begin
      #(CFG_PERIOD / 2.0);
      clk_cfg = !clk_cfg;
    end
  end

  // DESIGN
  tb_stroke_if ports (
    .clk_core (clk_core),
    .clk_cfg  (clk_cfg)
  );

  stroke_gen dut (
    .clk_core      (clk_core),
    .rst_core_n    (ports.rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (ports.rst_cfg_n),
    .reg_req       (ports.reg_req),
    .reg_write     (ports.reg_write),
    .reg_addr      (ports.reg_addr),
    .reg_wdata     (ports.reg_wdata),
    .reg_ack       (ports.reg_ack),
    .reg_rdata     (ports.reg_rdata),
    .frame_sync    (ports.frame_sync),
    .dac_x         (ports.dac_x),
    .dac_y         (ports.dac_y),
    .dac_intensity (ports.dac_intensity),
    .dac_valid     (ports.dac_valid),
    .scan_en       (ports.scan_en),
    .scan_in       (ports.scan_in),
    .scan_out      (ports.scan_out)
  );

  // TEST
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.70;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
    bench = new(ports, test_name, core_period);
    bench.error_bound = ERROR_BOUND;
    bench.run();
  end

  // WATCHDOG
  initial begin
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
    $finish;
  end

endmodule
