// Step engine: forward-difference stepping of X and Y, with a shadow set for the next chord.
module step_engine #(
  parameter int SETUP_MULTIPLIERS = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               abort,
  input  logic               scan_en,

  // CHORD STREAM
  input  logic               chord_valid,
  output logic               chord_ready,
  input  logic signed [47:0] chord_p0_x,
  input  logic signed [47:0] chord_d1_x,
  input  logic signed [47:0] chord_d2_x,
  input  logic signed [47:0] chord_d3_x,
  input  logic signed [47:0] chord_p0_y,
  input  logic signed [47:0] chord_d1_y,
  input  logic signed [47:0] chord_d2_y,
  input  logic signed [47:0] chord_d3_y,
  input  logic [8:0]         chord_steps,
  input  logic [15:0]        chord_blank,
  input  logic [11:0]        chord_lit,
  input  logic [11:0]        chord_dwell,
  input  logic               chord_end,

  // STEPS
  output logic               step_valid,
  output logic signed [47:0] step_x,
  output logic signed [47:0] step_y,
  output logic [11:0]        step_intensity,
  output logic               list_done,
  output logic               set_underrun
);

  localparam int SETUP_INTERVAL = (80 + SETUP_MULTIPLIERS - 1) / SETUP_MULTIPLIERS;

  // Register order: P, D1, D2, D3 of X, then of Y
  localparam int REGISTERS = 8;

  // SHADOW SET
  logic               shadow_full;
  logic               shadow_load;
  logic               shadow_take;
  logic               shadow_clk;
  logic signed [47:0] shadow [REGISTERS];
  logic [8:0]         shadow_steps;
  logic [15:0]        shadow_blank;
  logic [11:0]        shadow_lit;
  logic [11:0]        shadow_dwell;
  logic               shadow_end;

  assign chord_ready = !shadow_full;
  assign shadow_load = chord_valid && !shadow_full;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load || rst),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  // Read only while shadow_full is set, so no reset is needed
  always_ff @(posedge shadow_clk) begin
    shadow[0] <= chord_p0_x;
    shadow[1] <= chord_d1_x;
    shadow[2] <= chord_d2_x;
    shadow[3] <= chord_d3_x;
    shadow[4] <= chord_p0_y;
    shadow[5] <= chord_d1_y;
    shadow[6] <= chord_d2_y;
    shadow[7] <= chord_d3_y;
    shadow_steps <= chord_steps;
    shadow_blank <= chord_blank;
    shadow_lit <= chord_lit;
    shadow_dwell <= chord_dwell;
  end

  always_ff @(posedge shadow_clk) begin
    if (rst)
      shadow_end <= 1'b0;
    else
      shadow_end <= chord_end;
  end

  always_ff @(posedge clk) begin
    if (rst || abort)
      shadow_full <= 1'b0;
    else if (shadow_load)
      shadow_full <= 1'b1;
    else if (shadow_take)
      shadow_full <= 1'b0;
  end

  // SEQUENCE
  // The sequence registers describe the next output cycle, so every select
  // of the datapath below is a register decided a cycle ahead.
  typedef enum logic [1:0] {
    IDLE,
    STEP,
    DWELL,
    BLANK
  } phase_t;

  phase_t      ahead_phase;
  logic        ahead_first;                   // first step of a chord, loads the shadow set
  logic [8:0]  ahead_steps_left;              // steps after that cycle
  logic [8:0]  ahead_slot_left;               // slot cycles after that cycle
  logic [15:0] ahead_blank_seen;              // blank cycles up to that cycle
  logic        ahead_done;
  logic [11:0] current_lit;
  logic [11:0] current_dwell;

  phase_t      next_phase;
  logic        next_first;
  logic [8:0]  next_steps_left;
  logic [8:0]  next_slot_left;
  logic [15:0] next_blank_seen;
  logic        finish;
  logic        late;
  logic        start_chord;
  logic        shadow_chord;
  logic        shadow_stop;
  logic [8:0]  chord_slot;

  assign shadow_chord = shadow_full && !shadow_end;
  assign shadow_stop = shadow_full && shadow_end;
  assign chord_slot = (shadow_steps > 9'(SETUP_INTERVAL) ? shadow_steps : 9'(SETUP_INTERVAL)) - 9'd1;

  always_comb begin
    next_phase = ahead_phase;
    next_steps_left = ahead_steps_left;
    next_slot_left = ahead_slot_left;
    next_blank_seen = ahead_blank_seen;
    start_chord = 1'b0;
    finish = 1'b0;
    late = 1'b0;

    case (ahead_phase)
      IDLE: begin
        start_chord = shadow_chord;
        finish = shadow_stop;
      end
      STEP, DWELL: begin
        if (ahead_slot_left != '0) begin
          next_phase = ahead_steps_left != '0 ? STEP : DWELL;
          next_steps_left = ahead_steps_left != '0 ? ahead_steps_left - 9'd1 : '0;
          next_slot_left = ahead_slot_left - 9'd1;
        end else if (shadow_chord && shadow_blank == '0) begin
          start_chord = 1'b1;
        end else if (shadow_stop) begin
          finish = 1'b1;
          next_phase = IDLE;
        end else begin
          next_phase = BLANK;
          next_blank_seen = 16'd1;
        end
      end
      default: begin
        if (shadow_chord && shadow_blank <= ahead_blank_seen) begin
          start_chord = 1'b1;
          late = shadow_blank != ahead_blank_seen;
        end else if (shadow_stop) begin
          finish = 1'b1;
          late = 1'b1;
          next_phase = IDLE;
        end else if (ahead_blank_seen != 16'hffff) begin
          next_blank_seen = ahead_blank_seen + 16'd1;
        end
      end
    endcase

    if (start_chord) begin
      next_phase = STEP;
      next_steps_left = shadow_steps - 9'd1;
      next_slot_left = chord_slot;
    end
    next_first = start_chord;
  end

  assign shadow_take = ahead_first || finish;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      ahead_phase <= IDLE;
      ahead_first <= 1'b0;
      ahead_steps_left <= '0;
      ahead_slot_left <= '0;
      ahead_done <= 1'b0;
    end else begin
      ahead_phase <= next_phase;
      ahead_first <= next_first;
      ahead_steps_left <= next_steps_left;
      ahead_slot_left <= next_slot_left;
      ahead_done <= finish;
    end
  end

  // The blank count moves only in blank cycles and in the last slot cycle
  // of a chord, where a blank wait can begin.
  logic blank_count_enable;
  logic blank_count_clk;

  assign blank_count_enable = rst || abort || ahead_phase == BLANK
                              || (ahead_phase != IDLE && ahead_slot_left == '0);

  clock_gate u_blank_count_gate (
    .clk         (clk),
    .enable      (blank_count_enable),
    .test_enable (scan_en),
    .gclk        (blank_count_clk)
  );

  always_ff @(posedge blank_count_clk) begin
    if (rst || abort)
      ahead_blank_seen <= '0;
    else
      ahead_blank_seen <= next_blank_seen;
  end

  // CURRENT CHORD
  logic current_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (ahead_first),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_lit <= shadow_lit;
    current_dwell <= shadow_dwell;
  end

  // SWITCH FLAG
  // One copy per difference register, each kept as its own flop, so that
  // the select of the chord switch leaves a register and passes one buffer
  // level before its 48 muxes.
  logic [REGISTERS-1:0] switch_copy;
  logic                 advance;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      switch_copy <= '0;
      advance <= 1'b0;
    end else begin
      switch_copy <= {REGISTERS{next_first}};
      advance <= next_phase == STEP;
    end
  end

  // DIFFERENCE REGISTERS
  logic signed [47:0] difference [REGISTERS];
  logic signed [47:0] operand [REGISTERS];
  logic signed [47:0] sum [REGISTERS];

  for (genvar r = 0; r < REGISTERS; r++) begin : g_operand
    assign operand[r] = switch_copy[r] ? shadow[r] : difference[r];
  end

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    localparam int BASE = 4 * axis;

    assign sum[BASE] = operand[BASE] + operand[BASE+1];
    assign sum[BASE+1] = operand[BASE+1] + operand[BASE+2];
    assign sum[BASE+2] = operand[BASE+2] + operand[BASE+3];
    assign sum[BASE+3] = operand[BASE+3];
  end

  // The registers are clocked only on step cycles and hold the position
  // through dwell and blank cycles. They have no reset: after a reset or an
  // abort the first step is a chord switch, which loads all eight from the
  // shadow set, and dac_output ignores step_x and step_y until then. The
  // gate stays open during rst like the other gates of the unit.
  logic difference_clk;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (advance || rst),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int r = 0; r < REGISTERS; r++)
      difference[r] <= sum[r];
  end

  assign step_x = difference[0];
  assign step_y = difference[4];

  // OUTPUT STATE
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      step_valid <= 1'b0;
      step_intensity <= '0;
      list_done <= 1'b0;
      set_underrun <= 1'b0;
    end else begin
      step_valid <= ahead_phase != IDLE;
      case (ahead_phase)
        STEP: step_intensity <= ahead_first ? shadow_lit : current_lit;
        DWELL: step_intensity <= current_dwell;
        default: step_intensity <= '0;
      endcase
      list_done <= ahead_done;
      set_underrun <= late;
    end
  end

  // INVARIANTS
  // The checks start at the first reset, so that a random start state before
  // it is never judged. Only they read this flag, and synthesis drops it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    switch_copy[0] |-> shadow_full && !shadow_end);

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    ahead_first |-> ahead_slot_left != '0);

endmodule
