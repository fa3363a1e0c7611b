// Chord and dwell intensities from the speed gain table and the dwell term.
module intensity (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // CHORDS FROM SETUP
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
  input  logic [11:0]        chord_intensity,
  input  logic               chord_end,
  input  logic               chord_forming,

  // LIVE SET
  input  logic [15:0][11:0]  live_gain,
  input  logic [2:0]         live_step_shift,
  input  logic [7:0]         live_dwell,
  input  logic [11:0]        live_intensity_limit,

  // CHORDS TO THE STEP ENGINE
  output logic               lit_valid,
  input  logic               lit_ready,
  output logic signed [47:0] lit_p0_x,
  output logic signed [47:0] lit_d1_x,
  output logic signed [47:0] lit_d2_x,
  output logic signed [47:0] lit_d3_x,
  output logic signed [47:0] lit_p0_y,
  output logic signed [47:0] lit_d1_y,
  output logic signed [47:0] lit_d2_y,
  output logic signed [47:0] lit_d3_y,
  output logic [8:0]         lit_steps,
  output logic [15:0]        lit_blank,
  output logic [11:0]        chord_lit_limited,
  output logic [11:0]        chord_dwell,
  output logic               lit_end
);

  // PASS-THROUGH
  // The chord setup offers a chord only five cycles after its D1 is final
  // and holds it until it is taken, so lit and dwell below are ready with
  // it and the stream passes straight through.
  assign lit_valid = chord_valid;
  assign chord_ready = lit_ready;

  assign lit_p0_x = chord_p0_x;
  assign lit_d1_x = chord_d1_x;
  assign lit_d2_x = chord_d2_x;
  assign lit_d3_x = chord_d3_x;
  assign lit_p0_y = chord_p0_y;
  assign lit_d1_y = chord_d1_y;
  assign lit_d2_y = chord_d2_y;
  assign lit_d3_y = chord_d3_y;
  assign lit_steps = chord_steps;
  assign lit_blank = chord_blank;
  assign lit_end = chord_end;

  // LIT CLOCK
  // Every register below is loaded only while the chord setup forms a
  // chord's lit and dwell, and then holds them while the chord is offered.
  logic lit_clk;

  clock_gate u_lit_gate (
    .clk         (clk),
    .enable      (chord_forming),
    .test_enable (scan_en),
    .gclk        (lit_clk)
  );

  // STEP LENGTH
  // Only bits 48:21 of the length reach the gain index, so they alone are
  // kept between the two stages.
  logic [47:0] magnitude_x;
  logic [47:0] magnitude_y;
  logic [47:0] longer;
  logic [46:0] shorter_half;
  logic [48:0] length;
  logic [27:0] length_high;
  logic [27:0] length_scaled;
  logic [3:0]  gain_index;
  logic [11:0] gain;

  always_ff @(posedge lit_clk) begin
    magnitude_x <= chord_d1_x[47] ? 48'(-chord_d1_x) : 48'(chord_d1_x);
    magnitude_y <= chord_d1_y[47] ? 48'(-chord_d1_y) : 48'(chord_d1_y);
  end

  assign longer = magnitude_x > magnitude_y ? magnitude_x : magnitude_y;
  assign shorter_half = 47'((magnitude_x > magnitude_y ? magnitude_y : magnitude_x) >> 1);
  assign length = {1'b0, longer} + {2'b0, shorter_half};

  always_ff @(posedge lit_clk) begin
    length_high <= 28'(length >> 21);
  end

  // GAIN
  assign length_scaled = length_high >> live_step_shift;
  assign gain_index = length_scaled > 28'd15 ? 4'd15 : length_scaled[3:0];

  always_ff @(posedge lit_clk) begin
    gain <= live_gain[gain_index];
  end

  // LIT AND DWELL
  // The limit is applied behind the lit register, where the path is short.
  logic [23:0] lit_product;
  logic [13:0] lit_scaled;
  logic [11:0] chord_lit;
  logic [19:0] dwell_product;

  assign lit_product = chord_intensity * gain;
  assign lit_scaled = 14'(lit_product >> 10);
  assign chord_lit_limited = chord_lit > live_intensity_limit ? live_intensity_limit : chord_lit;
  assign dwell_product = chord_lit * live_dwell;

  always_ff @(posedge lit_clk) begin
    chord_lit <= lit_scaled > 14'd4095 ? 12'd4095 : lit_scaled[11:0];
  end

  // LIMITED DWELL
  // The dwell of a limited chord is taken from its own register, which holds
  // the product of the live limit and dwell. The limit compare then runs
  // beside the dwell multiplier instead of ahead of it, and is exact because
  // the truncation of min(a, l) * d / 256 follows the smaller operand.
  logic [19:0] limit_product;
  logic [11:0] limit_dwell;

  assign limit_product = live_intensity_limit * live_dwell;

  always_ff @(posedge lit_clk) begin
    limit_dwell <= 12'(limit_product >> 8);
  end

  always_ff @(posedge lit_clk) begin
    chord_dwell <= chord_lit > live_intensity_limit ? limit_dwell : 12'(dwell_product >> 8);
  end

  // INVARIANTS
  // The checks start at the first reset, so that a random start state before
  // it is never judged. Only they read this flag, and synthesis drops it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // The limited dwell is formed again for every chord from a live set that
  // changes only between lists.
  limit_dwell_current: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    chord_valid && !chord_end |-> limit_dwell == 12'(limit_product >> 8));

endmodule
