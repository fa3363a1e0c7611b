// Chord setup: cuts segments into chords, evaluates the warp and forms the forward differences.
module chord_setup #(
  parameter int SETUP_MULTIPLIERS = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               abort,
  input  logic               scan_en,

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
  output logic               chord_end,
  output logic               chord_forming       // D1 final, chord not yet offered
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

  // STEP COUNT
  logic signed [16:0] delta_x;
  logic signed [16:0] delta_y;
  logic [15:0]        magnitude_x;
  logic [15:0]        magnitude_y;
  logic [15:0]        longer;
  logic [16:0]        rounded_up;
  logic [15:0]        segment_steps;

  assign delta_x = 17'(segment_x1) - 17'(segment_x0);
  assign delta_y = 17'(segment_y1) - 17'(segment_y0);
  assign magnitude_x = delta_x[16] ? 16'(-delta_x) : 16'(delta_x);
  assign magnitude_y = delta_y[16] ? 16'(-delta_y) : 16'(delta_y);
  assign longer = magnitude_x > magnitude_y ? magnitude_x : magnitude_y;
  assign rounded_up = {1'b0, longer} + ((17'd1 << live_step_shift) - 17'd1);
  assign segment_steps = 16'(rounded_up >> live_step_shift);

  // SEQUENCER
  // A segment is taken once the previous one has launched its last chord,
  // and its division starts at once. The step count stays in steps_left,
  // which is the divisor, until the division is done.
  logic               sequence_valid;
  logic               sequence_end;
  logic               negative_x;
  logic               negative_y;
  logic signed [40:0] origin_x;
  logic signed [40:0] origin_y;
  logic [15:0]        steps_left;
  logic [11:0]        sequence_intensity;
  logic [15:0]        sequence_blank;
  logic               segment_take;
  logic               divider_busy;
  logic [31:0]        quotient_x;
  logic [31:0]        quotient_y;
  logic signed [32:0] increment_x;
  logic signed [32:0] increment_y;
  logic               increment_ready;
  logic [1:0]         in_flight;
  logic [6:0]         interval_count;
  logic               launch;
  logic               emit_end;
  logic               end_presented;
  logic [8:0]         launch_steps;
  logic [15:0]        remaining_steps;

  assign segment_ready = !sequence_valid;
  assign segment_take = segment_valid && !sequence_valid;

  // Two quotient bits a cycle keep the divider within the 150 MHz cycle.
  // Its 16 cycles still end before the next launch at every setup interval
  // from 20 cycles up.
  setup_divider #(
    .BITS_PER_CYCLE (2)
  ) u_divider (
    .clk         (clk),
    .rst         (rst),
    .abort       (abort),
    .scan_en     (scan_en),
    .start       (segment_take && !segment_end),
    .magnitude_x (magnitude_x),
    .magnitude_y (magnitude_y),
    .divisor     (steps_left),
    .busy        (divider_busy),
    .quotient_x  (quotient_x),
    .quotient_y  (quotient_y)
  );

  // INCREMENTS
  // The signed increments are registered once the division has ended, so
  // that the origin and point adds start from a register at 150 MHz. The
  // first launch of a segment waits one cycle for them, which still falls
  // within the shortest setup interval.
  logic increment_load;
  logic increment_clk;

  assign increment_load = sequence_valid && !sequence_end && !divider_busy && !increment_ready;

  always_ff @(posedge clk) begin
    if (rst || abort)
      increment_ready <= 1'b0;
    // One enable and a choice, since exclusive else-if arms put an x into the
    // equivalence reference.
    else if (segment_take || increment_load)
      increment_ready <= !segment_take;
  end

  clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (increment_load),
    .test_enable (scan_en),
    .gclk        (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    increment_x <= negative_x ? -$signed({1'b0, quotient_x}) : $signed({1'b0, quotient_x});
    increment_y <= negative_y ? -$signed({1'b0, quotient_y}) : $signed({1'b0, quotient_y});
  end

  // The next chord launches when the one in flight will find the chord
  // stream free as it completes: either the stream is ready now, and only
  // this unit fills it, or nothing is in flight.
  assign launch = sequence_valid && !sequence_end && increment_ready && interval_count == '0
               && (in_flight == 2'd0 || (in_flight == 2'd1 && chord_ready));
  assign emit_end = sequence_valid && sequence_end && in_flight == 2'd0 && !end_presented;
  assign launch_steps = steps_left > 16'd256 ? 9'd256 : steps_left[8:0];
  assign remaining_steps = steps_left - 16'(launch_steps);

  always_ff @(posedge clk) begin
    if (rst || abort)
      sequence_valid <= 1'b0;
    // One enable and a choice, since exclusive else-if arms put an x into the
    // equivalence reference.
    else if (segment_take || emit_end || (launch && remaining_steps == '0))
      sequence_valid <= segment_take;
  end

  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (segment_take || launch || rst),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (segment_take) begin
      sequence_end <= segment_end;
      negative_x <= delta_x[16];
      negative_y <= delta_y[16];
      origin_x <= 41'(segment_x0) <<< 24;
      origin_y <= 41'(segment_y0) <<< 24;
      steps_left <= segment_steps;
      sequence_intensity <= segment_intensity;
      sequence_blank <= segment_blank;
    end else begin
      origin_x <= origin_x + (41'(increment_x) <<< 8);
      origin_y <= origin_y + (41'(increment_y) <<< 8);
      steps_left <= remaining_steps;
      sequence_blank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort)
      interval_count <= '0;
    // One enable and a choice, since exclusive else-if arms put an x into the
    // equivalence reference.
    else if (launch || interval_count != '0)
      interval_count <= launch ? 7'(SETUP_INTERVAL - 1) : interval_count - 1'b1;
  end

  // EVALUATION POINTS
  // Index k holds X0 + k hx; the same points serve both axes.
  logic signed [40:0] point_x [4];
  logic signed [40:0] point_y [4];
  logic               point_clk;

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (launch || rst),
    .test_enable (scan_en),
    .gclk        (point_clk)
  );

  always_ff @(posedge point_clk) begin
    point_x[0] <= origin_x;
    point_x[1] <= origin_x + 41'(increment_x);
    point_x[2] <= origin_x + (41'(increment_x) <<< 1);
    point_x[3] <= origin_x + (41'(increment_x) <<< 1) + 41'(increment_x);
    point_y[0] <= origin_y;
    point_y[1] <= origin_y + 41'(increment_y);
    point_y[2] <= origin_y + (41'(increment_y) <<< 1);
    point_y[3] <= origin_y + (41'(increment_y) <<< 1) + 41'(increment_y);
  end

  // CHORD TAGS
  // At most two chords are between launch and the chord stream.
  logic        tag_write;
  logic        tag_read;
  logic        transfer;
  logic        chord_taken;

  for (genvar entry = 0; entry < 2; entry++) begin : g_tag
    logic        tag_clk;
    logic [8:0]  steps;
    logic [15:0] blank;
    logic [11:0] intensity;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((launch && tag_write == 1'(entry)) || rst),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      steps <= launch_steps;
      blank <= sequence_blank;
      intensity <= sequence_intensity;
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
      if (chord_taken)
        tag_read <= !tag_read;
      // One enable and a choice, since exclusive else-if arms put an x into the
      // equivalence reference.
      if (launch != chord_taken)
        in_flight <= launch ? in_flight + 2'd1 : in_flight - 2'd1;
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

    // Pipeline clock
    // The multiplier, its tags and the delay line run from the first issue
    // of a chord until its last result, so every read of the delay line sees
    // the same values as with a free-running clock. Between chords they hold.
    logic pipeline_enable;
    logic pipeline_clk;

    assign pipeline_enable = issue_active || tag1_valid || tag2_valid;

    clock_gate u_pipeline_gate (
      .clk         (clk),
      .enable      (pipeline_enable),
      .test_enable (scan_en),
      .gclk        (pipeline_clk)
    );

    always_ff @(posedge pipeline_clk) begin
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

    always_ff @(posedge pipeline_clk) begin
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

    always_ff @(posedge pipeline_clk) begin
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
      .clk          (pipeline_clk),
      .multiplicand (multiplicand),
      .point        (point),
      .addend       (addend),
      .result       (result)
    );

    // Freshness of the delay line
    // Each place records whether its result belongs to a valid issue and the
    // parity of the chord that made it, so that a read of a value left from
    // an earlier chord shows up. Only the checks read these registers.
    logic       chord_parity;
    logic       tag1_parity;
    logic       tag2_parity;
    logic       tag3_parity;
    logic       stored_valid [1:DEPTH-1];
    logic       stored_parity [1:DEPTH-1];

    always_ff @(posedge clk) begin
      if (rst || abort) begin
        chord_parity <= 1'b0;
        for (int position = 1; position < DEPTH; position++)
          stored_valid[position] <= 1'b0;
      end else begin
        if (launch)
          chord_parity <= !chord_parity;
        if (pipeline_enable) begin
          tag1_parity <= chord_parity;
          tag2_parity <= tag1_parity;
          tag3_parity <= tag2_parity;
          stored_valid[1] <= tag3_valid;
          stored_parity[1] <= tag3_parity;
          for (int position = 2; position < DEPTH; position++) begin
            stored_valid[position] <= stored_valid[position-1];
            stored_parity[position] <= stored_parity[position-1];
          end
        end
      end
    end

    logic multiplicand_fresh;
    logic addend_fresh;

    always_comb begin
      case (issue_step)
        4'd5, 4'd6, 4'd7: multiplicand_fresh = stored_valid[DEPTH-3] && stored_parity[DEPTH-3] == chord_parity;
        4'd8, 4'd9: multiplicand_fresh = stored_valid[2*EVALUATIONS-3] && stored_parity[2*EVALUATIONS-3] == chord_parity;
        default: multiplicand_fresh = 1'b1;
      endcase
      case (tag2_step)
        4'd4: addend_fresh = stored_valid[DEPTH-1] && stored_parity[DEPTH-1] == tag2_parity;
        4'd7: addend_fresh = stored_valid[2*EVALUATIONS-1] && stored_parity[2*EVALUATIONS-1] == tag2_parity;
        4'd9: addend_fresh = stored_valid[EVALUATIONS-1] && stored_parity[EVALUATIONS-1] == tag2_parity;
        default: addend_fresh = 1'b1;
      endcase
    end

    assign product[s] = result;
    assign result_valid[s] = tag3_valid;
    assign result_step[s] = tag3_step;
    assign result_index[s] = tag3_index;
  end

  // WARP VALUES
  // Each axis keeps f0 to f3, then the differences formed in place. The
  // differences of any warp stay below 2^13, 2^5 and 2^-3 screen units, so
  // D1, D2 and D3 are kept modulo 2^46, 2^40 and 2^32 with two spare bits.
  logic [2:0]         difference_phase;
  logic               values_complete;

  // The intensity unit forms lit and dwell from D1 in five cycles while the
  // chord waits here. D1 is final after the first pass, so the chord is
  // offered in phase 7.
  localparam logic [2:0] PRESENT_PHASE = 3'd7;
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
    else if (difference_phase == PRESENT_PHASE)
      difference_phase <= chord_taken ? 3'd0 : PRESENT_PHASE;
    else if (difference_phase != 3'd0)
      difference_phase <= difference_phase + 3'd1;
  end

  // DIFFERENCES
  // Three passes of backward differences. The half-up rounding constant
  // joins each value once, as the pass after its last read: f0 in the first,
  // D2 in the second (256, since the biased D1 is subtracted), D3 in the
  // third (256, for the biased D2).
  for (genvar axis = 0; axis < 2; axis++) begin : g_difference
    localparam int BASE = 4 * axis;

    logic signed [52:0] value_p;
    logic signed [45:0] value_d1;
    logic signed [39:0] value_d2;
    logic signed [31:0] value_d3;
    logic [3:0]         value_clk;
    logic [3:0]         value_enable;

    assign value_enable[0] = value_write[BASE] || difference_phase == 3'd1;
    assign value_enable[1] = value_write[BASE+1] || difference_phase == 3'd1;
    assign value_enable[2] = value_write[BASE+2] || difference_phase == 3'd1 || difference_phase == 3'd2;
    assign value_enable[3] = value_write[BASE+3] || (difference_phase != 3'd0 && difference_phase < 3'd4);

    for (genvar k = 0; k < 4; k++) begin : g_gate
      clock_gate u_value_gate (
        .clk         (clk),
        .enable      (value_enable[k] || rst),
        .test_enable (scan_en),
        .gclk        (value_clk[k])
      );
    end

    always_ff @(posedge value_clk[0]) begin
      if (value_write[BASE])
        value_p <= product[BASE % SETUP_MULTIPLIERS];
      else
        value_p <= value_p + 53'sd128;
    end

    always_ff @(posedge value_clk[1]) begin
      if (value_write[BASE+1])
        value_d1 <= 46'(product[(BASE+1) % SETUP_MULTIPLIERS]);
      else
        value_d1 <= value_d1 - 46'(value_p) + 46'sd128;
    end

    always_ff @(posedge value_clk[2]) begin
      if (value_write[BASE+2])
        value_d2 <= 40'(product[(BASE+2) % SETUP_MULTIPLIERS]);
      else if (difference_phase == 3'd1)
        value_d2 <= value_d2 - 40'(value_d1);
      else
        value_d2 <= value_d2 - 40'(value_d1) + 40'sd256;
    end

    always_ff @(posedge value_clk[3]) begin
      if (value_write[BASE+3])
        value_d3 <= 32'(product[(BASE+3) % SETUP_MULTIPLIERS]);
      else if (difference_phase == 3'd3)
        value_d3 <= value_d3 - 32'(value_d2) + 32'sd256;
      else
        value_d3 <= value_d3 - 32'(value_d2);
    end
  end

  // CHORD STREAM
  always_ff @(posedge clk) begin
    if (rst || abort)
      end_presented <= 1'b0;
    else if (emit_end)
      end_presented <= 1'b1;
    else if (transfer)
      end_presented <= 1'b0;
  end

  // Phases 2 to 6 are the five cycles in which the intensity unit forms lit
  // and dwell from the final D1.
  assign chord_forming = difference_phase >= 3'd2 && difference_phase != PRESENT_PHASE;

  assign chord_valid = difference_phase == PRESENT_PHASE || end_presented;
  assign chord_end = end_presented;
  assign transfer = chord_valid && chord_ready;
  assign chord_taken = transfer && !end_presented;

  assign chord_p0_x = 48'(g_difference[0].value_p >>> 8);
  assign chord_d1_x = 48'(g_difference[0].value_d1 >>> 8);
  assign chord_d2_x = 48'(g_difference[0].value_d2 >>> 8);
  assign chord_d3_x = 48'(g_difference[0].value_d3 >>> 8);
  assign chord_p0_y = 48'(g_difference[1].value_p >>> 8);
  assign chord_d1_y = 48'(g_difference[1].value_d1 >>> 8);
  assign chord_d2_y = 48'(g_difference[1].value_d2 >>> 8);
  assign chord_d3_y = 48'(g_difference[1].value_d3 >>> 8);
  assign chord_steps = tag_read ? g_tag[1].steps : g_tag[0].steps;
  assign chord_blank = tag_read ? g_tag[1].blank : g_tag[0].blank;
  assign chord_intensity = tag_read ? g_tag[1].intensity : g_tag[0].intensity;

  // INVARIANTS
  // The checks start at the first reset, so that a random start state before
  // it is never judged. Only they read this flag, and synthesis drops it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // A chord's values are never overwritten before they reach the output.
  for (genvar e = 0; e < 8; e++) begin : g_no_overwrite
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      value_write[e] |-> difference_phase == 3'd0 && !end_presented);
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    launch |-> in_flight != 2'd2);

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    chord_taken |-> in_flight != 2'd0);

  // Every read of a delay line takes a result of the chord being issued.
  for (genvar s = 0; s < SETUP_MULTIPLIERS; s++) begin : g_fresh_read
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      g_multiplier[s].issue_active |-> g_multiplier[s].multiplicand_fresh);

    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      g_multiplier[s].tag2_valid |-> g_multiplier[s].addend_fresh);
  end

endmodule
