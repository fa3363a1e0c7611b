// Chord setup: cuts segments into chords, evaluates the warp and forms the forward differences.
module chord_setup #(
  parameter int SETUP_MULTIPLIERS = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               abort,

  // SEGMENT STREAM
  input  logic               segment_valid,
  output logic               segment_ready,
  input  logic signed [15:0] segment_x0,
  input  logic signed [15:0] segment_y0,
  input  logic signed [15:0] segment_x1,
  input  logic signed [15:0] segment_y1,
  input  logic [11:0]        segment_intensity,
  input  logic [15:0]        segment_blank,
  input  logic               segment_end,

  // LIVE SET
  input  logic [9:0][23:0]   live_coef_x,
  input  logic [9:0][23:0]   live_coef_y,
  input  logic [2:0]         live_step_shift,

  // CHORD STREAM
  output logic               chord_valid,
  input  logic               chord_ready,
  output logic signed [47:0] chord_p0_x,
  output logic signed [47:0] chord_d1_x,
  output logic signed [47:0] chord_d2_x,
  output logic signed [47:0] chord_d3_x,
  output logic signed [47:0] chord_p0_y,
  output logic signed [47:0] chord_d1_y,
  output logic signed [47:0] chord_d2_y,
  output logic signed [47:0] chord_d3_y,
  output logic [8:0]         chord_steps,
  output logic [15:0]        chord_blank,
  output logic [11:0]        chord_intensity,
  output logic               chord_end
);

  localparam int SETUP_INTERVAL = (80 + SETUP_MULTIPLIERS - 1) / SETUP_MULTIPLIERS;
  localparam int LONGEST_EVALUATIONS = (8 + SETUP_MULTIPLIERS - 1) / SETUP_MULTIPLIERS;

  // Coefficient register offsets
  localparam int A00 = 0;
  localparam int A10 = 1;
  localparam int A01 = 2;
  localparam int A20 = 3;
  localparam int A11 = 4;
  localparam int A02 = 5;
  localparam int A30 = 6;
  localparam int A21 = 7;
  localparam int A12 = 8;
  localparam int A03 = 9;

  // SEGMENT REGISTER
  logic               held_valid;
  logic signed [15:0] held_x0;
  logic signed [15:0] held_y0;
  logic signed [15:0] held_x1;
  logic signed [15:0] held_y1;
  logic [11:0]        held_intensity;
  logic [15:0]        held_blank;
  logic               held_end;
  logic               held_take;

  assign segment_ready = !held_valid || held_take;

  always_ff @(posedge clk) begin
    if (rst || abort)
      held_valid <= 1'b0;
    else if (segment_ready)
      held_valid <= segment_valid;
  end

  always_ff @(posedge clk) begin
    if (segment_valid && segment_ready) begin
      held_x0 <= segment_x0;
      held_y0 <= segment_y0;
      held_x1 <= segment_x1;
      held_y1 <= segment_y1;
      held_intensity <= segment_intensity;
      held_blank <= segment_blank;
      held_end <= segment_end;
    end
  end

  // STEP COUNT
  logic signed [16:0] delta_x;
  logic signed [16:0] delta_y;
  logic [15:0]        magnitude_x;
  logic [15:0]        magnitude_y;
  logic [15:0]        longer;
  logic [16:0]        rounded_up;
  logic [15:0]        segment_steps;

  assign delta_x = 17'(held_x1) - 17'(held_x0);
  assign delta_y = 17'(held_y1) - 17'(held_y0);
  assign magnitude_x = delta_x[16] ? 16'(-delta_x) : 16'(delta_x);
  assign magnitude_y = delta_y[16] ? 16'(-delta_y) : 16'(delta_y);
  assign longer = magnitude_x > magnitude_y ? magnitude_x : magnitude_y;
  assign rounded_up = {1'b0, longer} + ((17'd1 << live_step_shift) - 17'd1);
  assign segment_steps = 16'(rounded_up >> live_step_shift);

  // DIVISION STAGE
  logic               division_valid;
  logic               division_end;
  logic signed [15:0] division_x0;
  logic signed [15:0] division_y0;
  logic [11:0]        division_intensity;
  logic [15:0]        division_blank;
  logic [15:0]        division_steps;
  logic               division_negative_x;
  logic               division_negative_y;
  logic               divider_busy;
  logic [31:0]        quotient_x;
  logic [31:0]        quotient_y;
  logic               division_done;
  logic               sequence_load;
  logic               divider_start;

  assign division_done = division_valid && !divider_busy;
  assign held_take = held_valid && (!division_valid || sequence_load);
  assign divider_start = held_take && !held_end;

  always_ff @(posedge clk) begin
    if (rst || abort)
      division_valid <= 1'b0;
    else if (held_take)
      division_valid <= 1'b1;
    else if (sequence_load)
      division_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (held_take) begin
      division_end <= held_end;
      division_x0 <= held_x0;
      division_y0 <= held_y0;
      division_intensity <= held_intensity;
      division_blank <= held_blank;
      division_steps <= segment_steps;
      division_negative_x <= delta_x[16];
      division_negative_y <= delta_y[16];
    end
  end

  setup_divider u_divider (
    .clk         (clk),
    .rst         (rst),
    .abort       (abort),
    .start       (divider_start),
    .magnitude_x (magnitude_x),
    .magnitude_y (magnitude_y),
    .steps       (segment_steps),
    .busy        (divider_busy),
    .quotient_x  (quotient_x),
    .quotient_y  (quotient_y)
  );

  // SEQUENCER
  logic               sequence_valid;
  logic               sequence_end;
  logic signed [40:0] origin_x;
  logic signed [40:0] origin_y;
  logic signed [32:0] increment_x;
  logic signed [32:0] increment_y;
  logic [15:0]        steps_left;
  logic [11:0]        sequence_intensity;
  logic [15:0]        sequence_blank;
  logic [1:0]         in_flight;
  logic [6:0]         interval_count;
  logic               launch;
  logic               emit_end;
  logic [8:0]         launch_steps;
  logic [15:0]        remaining_steps;

  assign sequence_load = division_done && !sequence_valid;
  assign launch = sequence_valid && !sequence_end && interval_count == '0
               && (in_flight == 2'd0 || (in_flight == 2'd1 && !chord_valid));
  assign emit_end = sequence_valid && sequence_end && in_flight == 2'd0 && !chord_valid;
  assign launch_steps = steps_left > 16'd256 ? 9'd256 : steps_left[8:0];
  assign remaining_steps = steps_left - 16'(launch_steps);

  always_ff @(posedge clk) begin
    if (rst || abort)
      sequence_valid <= 1'b0;
    else if (sequence_load)
      sequence_valid <= 1'b1;
    else if (emit_end || (launch && remaining_steps == '0))
      sequence_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (sequence_load) begin
      sequence_end <= division_end;
      origin_x <= 41'(division_x0) <<< 24;
      origin_y <= 41'(division_y0) <<< 24;
      increment_x <= division_negative_x ? -$signed({1'b0, quotient_x}) : $signed({1'b0, quotient_x});
      increment_y <= division_negative_y ? -$signed({1'b0, quotient_y}) : $signed({1'b0, quotient_y});
      steps_left <= division_steps;
      sequence_intensity <= division_intensity;
      sequence_blank <= division_blank;
    end else if (launch) begin
      origin_x <= origin_x + (41'(increment_x) <<< 8);
      origin_y <= origin_y + (41'(increment_y) <<< 8);
      steps_left <= remaining_steps;
      sequence_blank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort)
      interval_count <= '0;
    else if (launch)
      interval_count <= 7'(SETUP_INTERVAL - 1);
    else if (interval_count != '0)
      interval_count <= interval_count - 1'b1;
  end

  // EVALUATION POINTS
  // Index k holds X0 + k hx; the same points serve both axes.
  logic signed [40:0] point_x [4];
  logic signed [40:0] point_y [4];

  always_ff @(posedge clk) begin
    if (launch) begin
      point_x[0] <= origin_x;
      point_x[1] <= origin_x + 41'(increment_x);
      point_x[2] <= origin_x + (41'(increment_x) <<< 1);
      point_x[3] <= origin_x + (41'(increment_x) <<< 1) + 41'(increment_x);
      point_y[0] <= origin_y;
      point_y[1] <= origin_y + 41'(increment_y);
      point_y[2] <= origin_y + (41'(increment_y) <<< 1);
      point_y[3] <= origin_y + (41'(increment_y) <<< 1) + 41'(increment_y);
    end
  end

  // CHORD TAGS
  // At most two chords are between launch and the output register.
  logic [8:0]  tag_steps [2];
  logic [15:0] tag_blank [2];
  logic [11:0] tag_intensity [2];
  logic        tag_write;
  logic        tag_read;
  logic        chord_load;

  always_ff @(posedge clk) begin
    if (launch) begin
      tag_steps[tag_write] <= launch_steps;
      tag_blank[tag_write] <= sequence_blank;
      tag_intensity[tag_write] <= sequence_intensity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      tag_write <= 1'b0;
      tag_read <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      if (launch)
        tag_write <= !tag_write;
      if (chord_load)
        tag_read <= !tag_read;
      if (launch && !chord_load)
        in_flight <= in_flight + 2'd1;
      else if (chord_load && !launch)
        in_flight <= in_flight - 2'd1;
    end
  end

  // MULTIPLIERS
  // Multiplier s evaluates e = s, s + SM, ..., where evaluation e is point
  // e mod 4 of axis e / 4. It issues step 1 of each of its evaluations, then
  // step 2, and so on, one issue a cycle, so every result is read at a fixed
  // depth of its own delay line.
  logic signed [52:0] product [SETUP_MULTIPLIERS];
  logic               result_valid [SETUP_MULTIPLIERS];
  logic [3:0]         result_step [SETUP_MULTIPLIERS];
  logic [2:0]         result_index [SETUP_MULTIPLIERS];

  function automatic logic signed [52:0] widen(logic [23:0] code);
    return {{4{code[23]}}, code, 25'd0};
  endfunction

  for (genvar s = 0; s < SETUP_MULTIPLIERS; s++) begin : g_multiplier
    localparam int EVALUATIONS = (8 - s + SETUP_MULTIPLIERS - 1) / SETUP_MULTIPLIERS;
    localparam int DEPTH = 3 * EVALUATIONS;

    // Issue order
    logic       issue_active;
    logic [3:0] issue_step;
    logic [2:0] issue_index;

    always_ff @(posedge clk) begin
      if (rst || abort) begin
        issue_active <= 1'b0;
        issue_step <= 4'd1;
        issue_index <= 3'd0;
      end else if (launch) begin
        issue_active <= 1'b1;
        issue_step <= 4'd1;
        issue_index <= 3'd0;
      end else if (issue_active) begin
        if (issue_index == 3'(EVALUATIONS - 1)) begin
          issue_index <= 3'd0;
          issue_step <= issue_step + 4'd1;
          if (issue_step == 4'd9)
            issue_active <= 1'b0;
        end else begin
          issue_index <= issue_index + 3'd1;
        end
      end
    end

    // Stage tags
    logic       tag1_valid;
    logic       tag2_valid;
    logic       tag3_valid;
    logic [3:0] tag1_step;
    logic [3:0] tag2_step;
    logic [3:0] tag3_step;
    logic [2:0] tag1_index;
    logic [2:0] tag2_index;
    logic [2:0] tag3_index;

    always_ff @(posedge clk) begin
      if (rst || abort) begin
        tag1_valid <= 1'b0;
        tag2_valid <= 1'b0;
        tag3_valid <= 1'b0;
      end else begin
        tag1_valid <= issue_active;
        tag2_valid <= tag1_valid;
        tag3_valid <= tag2_valid;
      end
    end

    always_ff @(posedge clk) begin
      tag1_step <= issue_step;
      tag2_step <= tag1_step;
      tag3_step <= tag2_step;
      tag1_index <= issue_index;
      tag2_index <= tag1_index;
      tag3_index <= tag2_index;
    end

    // Delay line
    logic signed [52:0] result;
    logic signed [52:0] stored [1:DEPTH-1];

    always_ff @(posedge clk) begin
      stored[1] <= result;
      for (int position = 2; position < DEPTH; position++)
        stored[position] <= stored[position-1];
    end

    // Operands of the issue
    logic [2:0]         issue_evaluation;
    logic               issue_axis_y;
    logic [1:0]         issue_point;
    logic [9:0][23:0]   issue_coef;
    logic signed [52:0] multiplicand;
    logic signed [40:0] point;

    assign issue_evaluation = 3'(s + SETUP_MULTIPLIERS * issue_index);
    assign issue_axis_y = issue_evaluation[2];
    assign issue_point = issue_evaluation[1:0];
    assign issue_coef = issue_axis_y ? live_coef_y : live_coef_x;

    always_comb begin
      case (issue_step)
        4'd1: multiplicand = widen(issue_coef[A21]);
        4'd2: multiplicand = widen(issue_coef[A12]);
        4'd3: multiplicand = widen(issue_coef[A03]);
        4'd4: multiplicand = widen(issue_coef[A30]);
        4'd5, 4'd6, 4'd7: multiplicand = stored[DEPTH-3];
        default: multiplicand = stored[2*EVALUATIONS-3];
      endcase
    end

    assign point = (issue_step == 4'd4 || issue_step == 4'd7 || issue_step == 4'd9)
                 ? point_x[issue_point] : point_y[issue_point];

    // Coefficient addend, chosen a cycle ahead of its use
    logic             tag1_axis_y;
    logic [9:0][23:0] tag1_coef;
    logic [23:0]      addend_code;

    assign tag1_axis_y = s + SETUP_MULTIPLIERS * tag1_index >= 4;
    assign tag1_coef = tag1_axis_y ? live_coef_y : live_coef_x;

    always_ff @(posedge clk) begin
      case (tag1_step)
        4'd1: addend_code <= tag1_coef[A20];
        4'd2: addend_code <= tag1_coef[A11];
        4'd3: addend_code <= tag1_coef[A02];
        4'd5: addend_code <= tag1_coef[A10];
        4'd6: addend_code <= tag1_coef[A01];
        default: addend_code <= tag1_coef[A00];
      endcase
    end

    logic signed [52:0] addend;

    always_comb begin
      case (tag2_step)
        4'd4: addend = stored[DEPTH-1];
        4'd7: addend = stored[2*EVALUATIONS-1];
        4'd9: addend = stored[EVALUATIONS-1];
        default: addend = widen(addend_code);
      endcase
    end

    setup_multiplier u_multiplier (
      .clk          (clk),
      .multiplicand (multiplicand),
      .point        (point),
      .addend       (addend),
      .result       (result)
    );

    assign product[s] = result;
    assign result_valid[s] = tag3_valid;
    assign result_step[s] = tag3_step;
    assign result_index[s] = tag3_index;
  end

  // WARP VALUES
  // value[e] holds f of evaluation e, then its differences in place.
  logic signed [52:0] value [8];
  logic [2:0]         difference_phase;
  logic               values_complete;
  logic               value_write [8];

  assign values_complete = result_valid[0] && result_step[0] == 4'd9
                        && result_index[0] == 3'(LONGEST_EVALUATIONS - 1);

  for (genvar e = 0; e < 8; e++) begin : g_value_write
    assign value_write[e] = result_valid[e % SETUP_MULTIPLIERS]
                         && result_step[e % SETUP_MULTIPLIERS] == 4'd9
                         && result_index[e % SETUP_MULTIPLIERS] == 3'(e / SETUP_MULTIPLIERS);
  end

  always_ff @(posedge clk) begin
    if (rst || abort)
      difference_phase <= 3'd0;
    else if (values_complete)
      difference_phase <= 3'd1;
    else if (difference_phase == 3'd4)
      difference_phase <= chord_load ? 3'd0 : 3'd4;
    else if (difference_phase != 3'd0)
      difference_phase <= difference_phase + 3'd1;
  end

  // DIFFERENCES
  // Three passes of backward differences leave f0, f1 - f0, the second and
  // the third difference in the four values of each axis.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (value_write[e])
        value[e] <= product[e % SETUP_MULTIPLIERS];
    end
    for (int base = 0; base < 8; base += 4) begin
      if (difference_phase == 3'd1)
        value[base+1] <= value[base+1] - value[base];
      if (difference_phase == 3'd1 || difference_phase == 3'd2)
        value[base+2] <= value[base+2] - value[base+1];
      if (difference_phase != 3'd0 && difference_phase != 3'd4)
        value[base+3] <= value[base+3] - value[base+2];
    end
  end

  // OUTPUT REGISTER
  logic output_free;

  assign output_free = !chord_valid || chord_ready;
  assign chord_load = difference_phase == 3'd4 && output_free;

  function automatic logic signed [47:0] round_value(logic signed [52:0] value_in);
    logic signed [52:0] sum;
    sum = value_in + 53'sd128;
    return 48'(sum >>> 8);
  endfunction

  always_ff @(posedge clk) begin
    if (rst || abort)
      chord_valid <= 1'b0;
    else if (chord_load || emit_end)
      chord_valid <= 1'b1;
    else if (chord_ready)
      chord_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || abort)
      chord_end <= 1'b0;
    else if (chord_load || emit_end)
      chord_end <= emit_end;
  end

  always_ff @(posedge clk) begin
    if (chord_load) begin
      chord_p0_x <= round_value(value[0]);
      chord_d1_x <= round_value(value[1]);
      chord_d2_x <= round_value(value[2]);
      chord_d3_x <= round_value(value[3]);
      chord_p0_y <= round_value(value[4]);
      chord_d1_y <= round_value(value[5]);
      chord_d2_y <= round_value(value[6]);
      chord_d3_y <= round_value(value[7]);
      chord_steps <= tag_steps[tag_read];
      chord_blank <= tag_blank[tag_read];
      chord_intensity <= tag_intensity[tag_read];
    end
  end

  // INVARIANTS
  // A chord's values are never overwritten before they reach the output.
  for (genvar e = 0; e < 8; e++) begin : g_no_overwrite
    assert property (@(posedge clk) disable iff (rst)
      value_write[e] |-> difference_phase == 3'd0);
  end

  assert property (@(posedge clk) disable iff (rst)
    launch |-> in_flight != 2'd2);

  assert property (@(posedge clk) disable iff (rst)
    chord_load |-> in_flight != 2'd0);

endmodule
