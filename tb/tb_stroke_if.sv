// Port signals of the stroke generator and the concurrent checks on its outputs.
interface tb_stroke_if (
  input logic clk_core,
  input logic clk_cfg
);

  // PORTS
  logic               rst_core_n = 1'b0;
  logic               rst_cfg_n = 1'b0;
  logic               reg_req = 1'b0;
  logic               reg_write = 1'b0;
  logic        [11:0] reg_addr = '0;
  logic        [31:0] reg_wdata = '0;
  logic               reg_ack;
  logic        [31:0] reg_rdata;
  logic               frame_sync = 1'b0;
  logic signed [15:0] dac_x;
  logic signed [15:0] dac_y;
  logic        [11:0] dac_intensity;
  logic               dac_valid;
  logic               scan_en = 1'b0;
  logic         [7:0] scan_in = '0;
  logic         [7:0] scan_out;

  // FROM THE SCOREBOARD
  logic [43:0] expected_word = '0;     // model's next step
  bit model_check = 1'b0;              // a step of a checked list is due
  bit outputs_known = 1'b0;            // a core reset has acted
  bit quiet = 1'b0;                    // message limit reached
  int assertion_errors = 0;

  // CONCURRENT CHECKS
  // Sampled on the falling edge of clk_core, where the outputs behind their
  // gated clock and the scoreboard's next expectation have both settled.
  a_steps_match_model: assert property (@(negedge clk_core) disable iff (!model_check || quiet)
    dac_valid |-> {dac_x, dac_y, dac_intensity} == expected_word)
    else begin
      assertion_errors++;
      $error("step (%0d, %0d, %0d) at %0t, model (%0d, %0d, %0d)", dac_x, dac_y, dac_intensity,
             $realtime, $signed(expected_word[43:28]), $signed(expected_word[27:12]), expected_word[11:0]);
    end

  a_outputs_zero_when_idle: assert property (@(negedge clk_core) disable iff (!outputs_known || quiet)
    dac_valid == 1'b0 |-> (dac_x == 16'sd0 && dac_y == 16'sd0 && dac_intensity == 12'd0))
    else begin
      assertion_errors++;
      $error("outputs (%0d, %0d, %0d) with dac_valid low at %0t", dac_x, dac_y, dac_intensity, $realtime);
    end

  a_outputs_known: assert property (@(negedge clk_core) disable iff (!outputs_known)
    !$isunknown(dac_valid) && (dac_valid == 1'b0 || !$isunknown({dac_x, dac_y, dac_intensity})))
    else begin
      assertion_errors++;
      $error("unknown output at %0t", $realtime);
    end

endinterface
