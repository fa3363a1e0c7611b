// Unit test of the one-angle arc offsets against the two-angle unit of release 2.0.
`timescale 1ns / 1ps

module arc_offsets_tb;

  localparam int RANDOM_RADII = 59;
  localparam int GAP_VECTORS = 20000;
  localparam int LATENCY = 3;
  localparam int MESSAGE_LIMIT = 20;

  // CLOCKS
  // The three clocks are gated the way the transform gates its item stages:
  // a stage clock runs only in the cycle after its input stage was loaded.
  logic clk = 1'b0;
  logic issue = 1'b0;
  logic issue_1 = 1'b0;
  logic issue_2 = 1'b0;
  logic angle_enable;
  logic table_enable;
  logic product_enable;
  logic angle_clk;
  logic table_clk;
  logic product_clk;

  always #5 clk = !clk;

  always_latch begin
    if (!clk) begin
      angle_enable = issue;
      table_enable = issue_1;
      product_enable = issue_2;
    end
  end

  assign angle_clk = clk && angle_enable;
  assign table_clk = clk && table_enable;
  assign product_clk = clk && product_enable;

  always_ff @(posedge clk) begin
    issue_1 <= issue;
    issue_2 <= issue_1;
  end

  // UNITS
  logic [15:0]        radius = '0;
  logic [9:0]         chord_angle = '0;
  logic [9:0]         start_angle = '0;
  logic signed [16:0] chord_cos;
  logic signed [16:0] chord_sin;
  logic signed [16:0] start_cos;
  logic signed [16:0] start_sin;
  logic signed [16:0] reference_chord_cos;
  logic signed [16:0] reference_chord_sin;
  logic signed [16:0] reference_start_cos;
  logic signed [16:0] reference_start_sin;

  arc_offsets u_chord (
    .angle_clk   (angle_clk),
    .table_clk   (table_clk),
    .product_clk (product_clk),
    .radius      (radius),
    .angle       (chord_angle),
    .cosine      (chord_cos),
    .sine        (chord_sin)
  );

  arc_offsets u_start (
    .angle_clk   (angle_clk),
    .table_clk   (table_clk),
    .product_clk (product_clk),
    .radius      (radius),
    .angle       (start_angle),
    .cosine      (start_cos),
    .sine        (start_sin)
  );

  arc_offsets_2_0 u_reference (
    .angle_clk   (angle_clk),
    .table_clk   (table_clk),
    .product_clk (product_clk),
    .radius      (radius),
    .chord_angle (chord_angle),
    .start_angle (start_angle),
    .chord_cos   (reference_chord_cos),
    .chord_sin   (reference_chord_sin),
    .start_cos   (reference_start_cos),
    .start_sin   (reference_start_sin)
  );

  // COMPARE
  // A result is judged in the cycle after its product clock ran, as the
  // transform's operand stage takes it.
  int checked = 0;
  int wrong = 0;
  int nonzero = 0;
  int bad_angle [1024];
  logic [15:0] issued_radius [$];
  logic [9:0]  issued_chord [$];
  logic [9:0]  issued_start [$];

  initial
    foreach (bad_angle[a])
      bad_angle[a] = 0;

  function automatic void judge(string path, logic [15:0] length, logic [9:0] angle,
                                logic signed [16:0] cosine, logic signed [16:0] sine,
                                logic signed [16:0] reference_cosine, logic signed [16:0] reference_sine);
    if ($isunknown({cosine, sine}) || cosine !== reference_cosine || sine !== reference_sine) begin
      wrong++;
      bad_angle[angle]++;
      if (wrong <= MESSAGE_LIMIT)
        $display("ARC OFFSETS FAIL: %s radius 0x%04h angle %0d gives (%0d, %0d), release 2.0 (%0d, %0d)",
                 path, length, angle, cosine, sine, reference_cosine, reference_sine);
    end
    if (reference_cosine != 0 || reference_sine != 0)
      nonzero++;
    checked++;
  endfunction

  logic product_ran = 1'b0;

  always_ff @(posedge clk)
    product_ran <= product_enable;

  always @(negedge clk) begin
    if (product_ran) begin
      judge("chord", issued_radius[0], issued_chord[0], chord_cos, chord_sin,
            reference_chord_cos, reference_chord_sin);
      judge("start", issued_radius[0], issued_start[0], start_cos, start_sin,
            reference_start_cos, reference_start_sin);
      void'(issued_radius.pop_front());
      void'(issued_chord.pop_front());
      void'(issued_start.pop_front());
    end
  end

  // STIMULUS
  task automatic present(logic [15:0] length, logic [9:0] angle, logic [9:0] other, bit load);
    @(negedge clk);
    issue = load;
    if (load) begin
      radius = length;
      chord_angle = angle;
      start_angle = other;
      issued_radius.push_back(length);
      issued_chord.push_back(angle);
      issued_start.push_back(other);
    end else begin
      radius = 16'($urandom());
      chord_angle = 10'($urandom());
      start_angle = 10'($urandom());
    end
  endtask

  // Every angle on both paths, one radius after the other, with a new
  // angle in every cycle
  task automatic sweep(logic [15:0] length);
    for (int a = 0; a < 1024; a++)
      present(length, 10'(a), 10'(1023 - a), 1'b1);
  endtask

  logic [15:0] extremes [5] = '{16'h0000, 16'h0001, 16'h7fff, 16'h8000, 16'hffff};
  int radii;
  int bad_angles;

  initial begin
    radii = 0;
    foreach (extremes[k]) begin
      sweep(extremes[k]);
      radii++;
    end

    // Random radii spread over every bit length
    for (int k = 0; k < RANDOM_RADII; k++) begin
      sweep(16'($urandom_range(0, 32'hffff) >> (k % 16)));
      radii++;
    end

    // Gaps as an arc entry waiting for a credit leaves them
    for (int k = 0; k < GAP_VECTORS; k++)
      present(16'($urandom()), 10'($urandom()), 10'($urandom()), $urandom_range(0, 3) != 0);

    repeat (LATENCY + 2)
      present('0, '0, '0, 1'b0);

    bad_angles = 0;
    foreach (bad_angle[a])
      if (bad_angle[a] != 0)
        bad_angles++;
    $display("ARC OFFSETS checked %0d results on two paths (%0d radii over every angle, %0d gapped vectors), %0d nonzero",
             checked, radii, GAP_VECTORS, nonzero);
    if (issued_radius.size() != 0)
      $display("ARC OFFSETS FAIL: %0d issued angles never left the product stage", issued_radius.size());
    else if (wrong != 0)
      $display("ARC OFFSETS FAIL: %0d results wrong at %0d angles", wrong, bad_angles);
    else
      $display("ARC OFFSETS PASS");
    $finish;
  end

endmodule
