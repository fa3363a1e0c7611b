// Stroke generator top: ports, reset synchronizers, unit clock gates and units.
module stroke_gen #(
  parameter int SETUP_MULTIPLIERS = 1,
  parameter int LIST_DEPTH = 1024
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // DISPLAY
  input  logic        frame_sync,
  output logic [15:0] dac_x,
  output logic [15:0] dac_y,
  output logic [11:0] dac_intensity,
  output logic        dac_valid,

  // SCAN
  input  logic        scan_en,
  // The chains are stitched after placement, which connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  logic rst_core;
  logic rst_cfg;

  synchronizer u_sync_rst_core (
    .clk (clk_core),
    .rst (1'b0),
    .d   (!rst_core_n),
    .q   (rst_core)
  );

  synchronizer u_sync_rst_cfg (
    .clk (clk_cfg),
    .rst (1'b0),
    .d   (!rst_cfg_n),
    .q   (rst_cfg)
  );

  // REGISTER PORT AND BRIDGE
  logic        request_level;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic [31:0] read_hold;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  reg_port u_reg_port (
    .clk              (clk_cfg),
    .rst              (rst_cfg),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request_level    (request_level),
    .hold_write       (hold_write),
    .hold_address     (hold_address),
    .hold_wdata       (hold_wdata),
    .ack_level        (ack_level),
    .core_reset_level (rst_core),
    .read_hold        (read_hold)
  );

  reg_bridge u_reg_bridge (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .request_level   (request_level),
    .cfg_reset_level (rst_cfg),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_wdata      (hold_wdata),
    .ack_level       (ack_level),
    .read_hold       (read_hold),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // REGISTERS
  logic              host_write;
  logic [$clog2(LIST_DEPTH):0] host_address;
  logic [31:0]       host_wdata;
  logic              list_host_request;
  logic              list_host_busy;
  logic              list_host_done;
  logic [31:0]       list_host_rdata;
  logic              font_host_request;
  logic              font_host_busy;
  logic              font_host_done;
  logic [31:0]       font_host_rdata;
  logic              take;
  logic              busy;
  logic              set_overrun;
  logic              set_list_error;
  logic              set_underrun;
  logic              active_bank;
  logic              commit_pending;
  logic              list_valid;
  logic [9:0][23:0]  live_coef_x;
  logic [9:0][23:0]  live_coef_y;
  logic [15:0][11:0] live_gain;
  logic [2:0]        live_step_shift;
  logic [7:0]        live_dwell;
  logic [11:0]       live_intensity_limit;
  logic              blank;

  config_regs #(
    .SETUP_MULTIPLIERS (SETUP_MULTIPLIERS),
    .LIST_DEPTH        (LIST_DEPTH)
  ) u_config_regs (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .host_write           (host_write),
    .host_address         (host_address),
    .host_wdata           (host_wdata),
    .list_host_request    (list_host_request),
    .list_host_busy       (list_host_busy),
    .list_host_done       (list_host_done),
    .list_host_rdata      (list_host_rdata),
    .font_host_request    (font_host_request),
    .font_host_busy       (font_host_busy),
    .font_host_done       (font_host_done),
    .font_host_rdata      (font_host_rdata),
    .take                 (take),
    .busy                 (busy),
    .set_overrun          (set_overrun),
    .set_list_error       (set_list_error),
    .set_underrun         (set_underrun),
    .active_bank          (active_bank),
    .commit_pending       (commit_pending),
    .list_valid           (list_valid),
    .live_coef_x          (live_coef_x),
    .live_coef_y          (live_coef_y),
    .live_gain            (live_gain),
    .live_step_shift      (live_step_shift),
    .live_dwell           (live_dwell),
    .live_intensity_limit (live_intensity_limit),
    .blank                (blank)
  );

  // FRAME CONTROL
  logic list_start;
  logic abort;
  logic run;
  logic list_done;

  frame_ctrl u_frame_ctrl (
    .clk            (clk_core),
    .rst            (rst_core),
    .frame_sync     (frame_sync),
    .commit_pending (commit_pending),
    .list_valid     (list_valid),
    .list_done      (list_done),
    .take           (take),
    .list_start     (list_start),
    .abort          (abort),
    .busy           (busy),
    .run            (run),
    .set_overrun    (set_overrun)
  );

  // UNIT CLOCK GATES
  logic fetch_clk;
  logic xform_clk;
  logic setup_clk;
  logic step_clk;

  clock_gate u_cg_fetch (
    .clk         (clk_core),
    .enable      (run || list_host_busy || rst_core),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  clock_gate u_cg_xform (
    .clk         (clk_core),
    .enable      (run || font_host_busy || rst_core),
    .test_enable (scan_en),
    .gclk        (xform_clk)
  );

  clock_gate u_cg_setup (
    .clk         (clk_core),
    .enable      (run || rst_core),
    .test_enable (scan_en),
    .gclk        (setup_clk)
  );

  clock_gate u_cg_step (
    .clk         (clk_core),
    .enable      (run || rst_core),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  // LIST FETCH
  logic        stop;
  logic        entry_valid;
  logic        entry_ready;
  logic        entry_take_possible;
  logic [63:0] entry_data;
  logic        entry_last;

  list_fetch #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_list_fetch (
    .clk                 (fetch_clk),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .list_start          (list_start),
    .abort               (abort),
    .active_bank         (active_bank),
    .stop                (stop),
    .entry_valid         (entry_valid),
    .entry_ready         (entry_ready),
    .entry_take_possible (entry_take_possible),
    .entry_data          (entry_data),
    .entry_last          (entry_last),
    .host_request        (list_host_request),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_wdata          (host_wdata),
    .host_done           (list_host_done),
    .host_rdata          (list_host_rdata)
  );

  // TRANSFORM
  logic               segment_valid;
  logic               segment_ready;
  logic signed [15:0] segment_x0;
  logic signed [15:0] segment_y0;
  logic signed [15:0] segment_x1;
  logic signed [15:0] segment_y1;
  logic [11:0]        segment_intensity;
  logic [15:0]        segment_blank;
  logic               segment_end;

  transform u_transform (
    .clk                 (xform_clk),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .list_start          (list_start),
    .abort               (abort),
    .entry_valid         (entry_valid),
    .entry_ready         (entry_ready),
    .entry_take_possible (entry_take_possible),
    .entry_data          (entry_data),
    .entry_last          (entry_last),
    .host_request        (font_host_request),
    .host_write          (host_write),
    .host_address        (host_address[9:0]),
    .host_wdata          (host_wdata),
    .host_done           (font_host_done),
    .host_rdata          (font_host_rdata),
    .segment_valid       (segment_valid),
    .segment_ready       (segment_ready),
    .segment_x0          (segment_x0),
    .segment_y0          (segment_y0),
    .segment_x1          (segment_x1),
    .segment_y1          (segment_y1),
    .segment_intensity   (segment_intensity),
    .segment_blank       (segment_blank),
    .segment_end         (segment_end),
    .stop                (stop),
    .set_list_error      (set_list_error)
  );

  // CHORD SETUP
  logic               chord_valid;
  logic               chord_ready;
  logic signed [47:0] chord_p0_x;
  logic signed [47:0] chord_d1_x;
  logic signed [47:0] chord_d2_x;
  logic signed [47:0] chord_d3_x;
  logic signed [47:0] chord_p0_y;
  logic signed [47:0] chord_d1_y;
  logic signed [47:0] chord_d2_y;
  logic signed [47:0] chord_d3_y;
  logic [8:0]         chord_steps;
  logic [15:0]        chord_blank;
  logic [11:0]        chord_intensity;
  logic               chord_end;
  logic               chord_forming;

  chord_setup #(
    .SETUP_MULTIPLIERS (SETUP_MULTIPLIERS)
  ) u_chord_setup (
    .clk               (setup_clk),
    .rst               (rst_core),
    .abort             (abort),
    .scan_en           (scan_en),
    .segment_valid     (segment_valid),
    .segment_ready     (segment_ready),
    .segment_x0        (segment_x0),
    .segment_y0        (segment_y0),
    .segment_x1        (segment_x1),
    .segment_y1        (segment_y1),
    .segment_intensity (segment_intensity),
    .segment_blank     (segment_blank),
    .segment_end       (segment_end),
    .live_coef_x       (live_coef_x),
    .live_coef_y       (live_coef_y),
    .live_step_shift   (live_step_shift),
    .chord_valid       (chord_valid),
    .chord_ready       (chord_ready),
    .chord_p0_x        (chord_p0_x),
    .chord_d1_x        (chord_d1_x),
    .chord_d2_x        (chord_d2_x),
    .chord_d3_x        (chord_d3_x),
    .chord_p0_y        (chord_p0_y),
    .chord_d1_y        (chord_d1_y),
    .chord_d2_y        (chord_d2_y),
    .chord_d3_y        (chord_d3_y),
    .chord_steps       (chord_steps),
    .chord_blank       (chord_blank),
    .chord_intensity   (chord_intensity),
    .chord_end         (chord_end),
    .chord_forming     (chord_forming)
  );

  // INTENSITY
  logic               lit_valid;
  logic               lit_ready;
  logic signed [47:0] lit_p0_x;
  logic signed [47:0] lit_d1_x;
  logic signed [47:0] lit_d2_x;
  logic signed [47:0] lit_d3_x;
  logic signed [47:0] lit_p0_y;
  logic signed [47:0] lit_d1_y;
  logic signed [47:0] lit_d2_y;
  logic signed [47:0] lit_d3_y;
  logic [8:0]         lit_steps;
  logic [15:0]        lit_blank;
  logic [11:0]        lit_intensity;
  logic [11:0]        lit_dwell;
  logic               lit_end;

  intensity u_intensity (
    .clk                  (setup_clk),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .chord_valid          (chord_valid),
    .chord_ready          (chord_ready),
    .chord_p0_x           (chord_p0_x),
    .chord_d1_x           (chord_d1_x),
    .chord_d2_x           (chord_d2_x),
    .chord_d3_x           (chord_d3_x),
    .chord_p0_y           (chord_p0_y),
    .chord_d1_y           (chord_d1_y),
    .chord_d2_y           (chord_d2_y),
    .chord_d3_y           (chord_d3_y),
    .chord_steps          (chord_steps),
    .chord_blank          (chord_blank),
    .chord_intensity      (chord_intensity),
    .chord_end            (chord_end),
    .chord_forming        (chord_forming),
    .live_gain            (live_gain),
    .live_step_shift      (live_step_shift),
    .live_dwell           (live_dwell),
    .live_intensity_limit (live_intensity_limit),
    .lit_valid            (lit_valid),
    .lit_ready            (lit_ready),
    .lit_p0_x             (lit_p0_x),
    .lit_d1_x             (lit_d1_x),
    .lit_d2_x             (lit_d2_x),
    .lit_d3_x             (lit_d3_x),
    .lit_p0_y             (lit_p0_y),
    .lit_d1_y             (lit_d1_y),
    .lit_d2_y             (lit_d2_y),
    .lit_d3_y             (lit_d3_y),
    .lit_steps            (lit_steps),
    .lit_blank            (lit_blank),
    .chord_lit_limited    (lit_intensity),
    .chord_dwell          (lit_dwell),
    .lit_end              (lit_end)
  );

  // STEP ENGINE
  logic               step_valid;
  logic signed [47:0] step_x;
  logic signed [47:0] step_y;
  logic [11:0]        step_intensity;

  step_engine #(
    .SETUP_MULTIPLIERS (SETUP_MULTIPLIERS)
  ) u_step_engine (
    .clk            (step_clk),
    .rst            (rst_core),
    .abort          (abort),
    .scan_en        (scan_en),
    .chord_valid    (lit_valid),
    .chord_ready    (lit_ready),
    .chord_p0_x     (lit_p0_x),
    .chord_d1_x     (lit_d1_x),
    .chord_d2_x     (lit_d2_x),
    .chord_d3_x     (lit_d3_x),
    .chord_p0_y     (lit_p0_y),
    .chord_d1_y     (lit_d1_y),
    .chord_d2_y     (lit_d2_y),
    .chord_d3_y     (lit_d3_y),
    .chord_steps    (lit_steps),
    .chord_blank    (lit_blank),
    .chord_lit      (lit_intensity),
    .chord_dwell    (lit_dwell),
    .chord_end      (lit_end),
    .step_valid     (step_valid),
    .step_x         (step_x),
    .step_y         (step_y),
    .step_intensity (step_intensity),
    .list_done      (list_done),
    .set_underrun   (set_underrun)
  );

  // DAC OUTPUT
  dac_output u_dac_output (
    .clk            (step_clk),
    .rst            (rst_core),
    .step_valid     (step_valid),
    .step_x         (step_x),
    .step_y         (step_y),
    .step_intensity (step_intensity),
    .blank          (blank),
    .dac_x          (dac_x),
    .dac_y          (dac_y),
    .dac_intensity  (dac_intensity),
    .dac_valid      (dac_valid)
  );

endmodule
