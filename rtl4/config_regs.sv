// Register file of the block: control, status and the staging and live sets.
module config_regs #(
  parameter int SETUP_MULTIPLIERS = 1,
  parameter int LIST_DEPTH = 1024
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // ACCESS FROM THE BRIDGE
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [11:0]           access_address,
  input  logic [31:0]           access_wdata,
  output logic                  access_done,
  output logic [31:0]           access_rdata,

  // HOST PORTS TO LIST_FETCH AND TRANSFORM
  output logic                  host_write,
  output logic [$clog2(LIST_DEPTH):0] host_address,
  output logic [31:0]           host_wdata,
  output logic                  list_host_request,
  output logic                  list_host_busy,
  input  logic                  list_host_done,
  input  logic [31:0]           list_host_rdata,
  output logic                  font_host_request,
  output logic                  font_host_busy,
  input  logic                  font_host_done,
  input  logic [31:0]           font_host_rdata,

  // FRAME CONTROL
  input  logic                  take,
  input  logic                  busy,
  input  logic                  set_overrun,
  input  logic                  set_list_error,
  input  logic                  set_underrun,
  output logic                  active_bank,
  output logic                  commit_pending,
  output logic                  list_valid,

  // LIVE SET
  output logic [9:0][23:0]      live_coef_x,
  output logic [9:0][23:0]      live_coef_y,
  output logic [15:0][11:0]     live_gain,
  output logic [2:0]            live_step_shift,
  output logic [7:0]            live_dwell,
  output logic [11:0]           live_intensity_limit,

  // HOST BLANKING
  output logic                  blank
);

  localparam int SETUP_INTERVAL = (80 + SETUP_MULTIPLIERS - 1) / SETUP_MULTIPLIERS;
  localparam logic [9:0][23:0] IDENTITY_X = '{1: 24'h400000, default: 24'h0};
  localparam logic [9:0][23:0] IDENTITY_Y = '{2: 24'h400000, default: 24'h0};

  // ADDRESS DECODE
  logic [9:0] offset;
  logic [3:0] index;
  logic       is_registers;
  logic       is_font;
  logic       is_fill;
  logic       is_control;
  logic       is_status;
  logic       is_step_shift;
  logic       is_dwell;
  logic       is_params;
  logic       is_intensity_limit;
  logic       is_gain;
  logic       is_coef_x;
  logic       is_coef_y;
  logic       is_staging;

  assign offset = access_address[9:0];
  assign index = offset[3:0];
  assign is_registers = access_address[11:10] == 2'd0;
  assign is_font = access_address[11:10] == 2'd1;
  // The fill bank takes two words an entry from 0x800 on, so 1024 entries fill regions 2 and 3.
  assign is_fill = access_address[11] && {1'b0, access_address[10:0]} < 12'(2 * LIST_DEPTH);
  assign is_control = is_registers && offset == 10'h000;
  assign is_status = is_registers && offset == 10'h001;
  assign is_step_shift = is_registers && offset == 10'h002;
  assign is_dwell = is_registers && offset == 10'h003;
  assign is_params = is_registers && offset == 10'h004;
  assign is_intensity_limit = is_registers && offset == 10'h005;
  assign is_gain = is_registers && offset[9:4] == 6'h01;
  assign is_coef_x = is_registers && offset[9:4] == 6'h02 && index < 4'd10;
  assign is_coef_y = is_registers && offset[9:4] == 6'h03 && index < 4'd10;
  assign is_staging = is_step_shift || is_dwell || is_intensity_limit || is_gain || is_coef_x || is_coef_y;

  // WRITE QUALIFICATION
  logic        write;
  logic        write_refused_now;
  logic        staging_write;
  logic        commit_write;
  logic        to_list;
  logic        to_font;
  logic [13:8] status_clear;

  assign write = access_valid && access_write;
  assign write_refused_now = write && commit_pending && (is_staging || is_fill);
  assign staging_write = write && !commit_pending;
  assign commit_write = write && is_control && access_wdata[0];
  assign to_list = access_valid && is_fill && !write_refused_now;
  assign to_font = access_valid && is_font;
  assign status_clear = (write && is_status) ? access_wdata[13:8] : '0;

  // COMMIT AND STATUS
  logic core_reset;
  logic overrun;
  logic list_error;
  logic write_refused;
  logic commit_refused;
  logic underrun;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      list_valid <= 1'b0;
      active_bank <= 1'b0;
      core_reset <= 1'b1;
      overrun <= 1'b0;
      list_error <= 1'b0;
      write_refused <= 1'b0;
      commit_refused <= 1'b0;
      underrun <= 1'b0;
    end else begin
      if (take) begin
        commit_pending <= 1'b0;
        list_valid <= 1'b1;
        active_bank <= !active_bank;
      end else if (commit_write && !core_reset) begin
        commit_pending <= 1'b1;
      end

      // Setting wins over a clearing write in the same cycle.
      core_reset <= core_reset && !status_clear[8];
      overrun <= set_overrun || (overrun && !status_clear[9]);
      list_error <= set_list_error || (list_error && !status_clear[10]);
      write_refused <= write_refused_now || (write_refused && !status_clear[11]);
      commit_refused <= (commit_write && core_reset) || (commit_refused && !status_clear[12]);
      underrun <= set_underrun || (underrun && !status_clear[13]);
    end
  end

  // HOST BLANKING
  // Every CONTROL write loads BLANK, commits and refused commits included.
  always_ff @(posedge clk) begin
    if (rst)
      blank <= 1'b0;
    else if (write && is_control)
      blank <= access_wdata[1];
  end

  // STAGING SET
  logic [9:0][23:0]  staging_coef_x;
  logic [9:0][23:0]  staging_coef_y;
  logic [15:0][11:0] staging_gain;
  logic [2:0]        staging_step_shift;
  logic [7:0]        staging_dwell;
  logic [11:0]       staging_intensity_limit;

  for (genvar k = 0; k < 10; k++) begin : g_coef_x
    logic       coef_clk;
    logic [23:0] value;

    clock_gate u_cg (
      .clk         (clk),
      .enable      ((staging_write && is_coef_x && index == 4'(k)) || rst),
      .test_enable (scan_en),
      .gclk        (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (rst) begin
        value <= IDENTITY_X[k];
      end else begin
        value <= access_wdata[23:0];
      end
    end

    assign staging_coef_x[k] = value;
  end

  for (genvar k = 0; k < 10; k++) begin : g_coef_y
    logic       coef_clk;
    logic [23:0] value;

    clock_gate u_cg (
      .clk         (clk),
      .enable      ((staging_write && is_coef_y && index == 4'(k)) || rst),
      .test_enable (scan_en),
      .gclk        (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (rst) begin
        value <= IDENTITY_Y[k];
      end else begin
        value <= access_wdata[23:0];
      end
    end

    assign staging_coef_y[k] = value;
  end

  for (genvar k = 0; k < 16; k++) begin : g_gain
    logic        gain_clk;
    logic [11:0] value;

    clock_gate u_cg (
      .clk         (clk),
      .enable      ((staging_write && is_gain && index == 4'(k)) || rst),
      .test_enable (scan_en),
      .gclk        (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= access_wdata[11:0];
      end
    end

    assign staging_gain[k] = value;
  end

  logic step_shift_clk;
  logic dwell_clk;

  clock_gate u_cg_step_shift (
    .clk         (clk),
    .enable      ((staging_write && is_step_shift) || rst),
    .test_enable (scan_en),
    .gclk        (step_shift_clk)
  );

  always_ff @(posedge step_shift_clk) begin
    if (rst) begin
      staging_step_shift <= '0;
    end else begin
      staging_step_shift <= access_wdata[2:0];
    end
  end

  clock_gate u_cg_dwell (
    .clk         (clk),
    .enable      ((staging_write && is_dwell) || rst),
    .test_enable (scan_en),
    .gclk        (dwell_clk)
  );

  always_ff @(posedge dwell_clk) begin
    if (rst) begin
      staging_dwell <= '0;
    end else begin
      staging_dwell <= access_wdata[7:0];
    end
  end

  logic intensity_limit_clk;

  clock_gate u_cg_intensity_limit (
    .clk         (clk),
    .enable      ((staging_write && is_intensity_limit) || rst),
    .test_enable (scan_en),
    .gclk        (intensity_limit_clk)
  );

  always_ff @(posedge intensity_limit_clk) begin
    if (rst) begin
      staging_intensity_limit <= 12'hfff;
    end else begin
      staging_intensity_limit <= access_wdata[11:0];
    end
  end

  // LIVE SET
  logic live_clk;

  clock_gate u_cg_live (
    .clk         (clk),
    .enable      (take || rst),
    .test_enable (scan_en),
    .gclk        (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (rst) begin
      live_coef_x <= IDENTITY_X;
      live_coef_y <= IDENTITY_Y;
      live_gain <= '0;
      live_step_shift <= '0;
      live_dwell <= '0;
      live_intensity_limit <= 12'hfff;
    end else begin
      live_coef_x <= staging_coef_x;
      live_coef_y <= staging_coef_y;
      live_gain <= staging_gain;
      live_step_shift <= staging_step_shift;
      live_dwell <= staging_dwell;
      live_intensity_limit <= staging_intensity_limit;
    end
  end

  // HOST PORTS
  assign host_write = access_write;
  assign host_address = access_address[$clog2(LIST_DEPTH):0];
  assign host_wdata = access_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_host_request <= 1'b0;
      list_host_busy <= 1'b0;
      font_host_request <= 1'b0;
      font_host_busy <= 1'b0;
    end else begin
      list_host_request <= to_list;
      font_host_request <= to_font;

      if (to_list) begin
        list_host_busy <= 1'b1;
      end else if (list_host_done) begin
        list_host_busy <= 1'b0;
      end

      if (to_font) begin
        font_host_busy <= 1'b1;
      end else if (font_host_done) begin
        font_host_busy <= 1'b0;
      end
    end
  end

  // COMPLETION
  logic register_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      register_done <= 1'b0;
    end else begin
      register_done <= access_valid && !to_list && !to_font;
    end
  end

  assign access_done = register_done
                       || (list_host_busy && list_host_done)
                       || (font_host_busy && font_host_done);

  // READ DATA
  // The address stays in the bridge's capture register until the next
  // access, so the read mux is sampled directly in the done cycle.
  logic [31:0] status_word;
  logic [31:0] register_rdata;

  assign status_word = {18'h0, underrun, commit_refused, write_refused, list_error,
                        overrun, core_reset, 4'h0, active_bank, busy, list_valid,
                        commit_pending};

  always_comb begin
    register_rdata = '0;
    if (is_status) begin
      register_rdata = status_word;
    end
    if (is_step_shift) begin
      register_rdata[2:0] = staging_step_shift;
    end
    if (is_dwell) begin
      register_rdata[7:0] = staging_dwell;
    end
    if (is_params) begin
      register_rdata[2:0] = 3'(SETUP_MULTIPLIERS);
      register_rdata[15:8] = 8'(SETUP_INTERVAL);
      register_rdata[19:16] = 4'($clog2(LIST_DEPTH) - 9);
    end
    if (is_control) begin
      register_rdata[1] = blank;
    end
    if (is_intensity_limit) begin
      register_rdata[11:0] = staging_intensity_limit;
    end
    for (int k = 0; k < 16; k++) begin
      if (is_gain && index == 4'(k)) begin
        register_rdata[11:0] = staging_gain[k];
      end
    end
    for (int k = 0; k < 10; k++) begin
      if (is_coef_x && index == 4'(k)) begin
        register_rdata[23:0] = staging_coef_x[k];
      end
      if (is_coef_y && index == 4'(k)) begin
        register_rdata[23:0] = staging_coef_y[k];
      end
    end
  end

  always_comb begin
    if (list_host_busy) begin
      access_rdata = list_host_rdata;
    end else if (font_host_busy) begin
      access_rdata = font_host_rdata;
    end else begin
      access_rdata = register_rdata;
    end
  end

endmodule
