// Signed multiply-add of the warp evaluation, c + floor(a * b / 2^39), in three stages.
module setup_multiplier (
  input  logic               clk,
  input  logic signed [52:0] multiplicand,   // a, in the issue cycle
  input  logic signed [40:0] point,          // b, in the issue cycle
  input  logic signed [52:0] addend,         // c, two cycles after the issue
  output logic signed [52:0] result          // three cycles after the issue
);

  // ISSUE REGISTERS
  logic signed [52:0] multiplicand_held;
  logic signed [40:0] point_held;

  always_ff @(posedge clk) begin
    multiplicand_held <= multiplicand;
    point_held <= point;
  end

  // PARTIAL PRODUCTS
  // The point is cut into four slices of 10 or 11 bits, so that no stage
  // holds more than a 53 x 11 multiply at 150 MHz. The three low slices are
  // unsigned and the top one carries the sign.
  logic signed [11:0] slice_0;
  logic signed [10:0] slice_1;
  logic signed [10:0] slice_2;
  logic signed [9:0]  slice_3;
  logic signed [63:0] product_0;
  logic signed [62:0] product_1;
  logic signed [62:0] product_2;
  logic signed [62:0] product_3;

  assign slice_0 = $signed({1'b0, point_held[10:0]});
  assign slice_1 = $signed({1'b0, point_held[20:11]});
  assign slice_2 = $signed({1'b0, point_held[30:21]});
  assign slice_3 = point_held[40:31];

  always_ff @(posedge clk) begin
    product_0 <= multiplicand_held * slice_0;
    product_1 <= multiplicand_held * slice_1;
    product_2 <= multiplicand_held * slice_2;
    product_3 <= multiplicand_held * slice_3;
  end

  // ADDEND AND FLOOR
  // The low product is a times bits 20:0 of b and the high product a times
  // bits 40:21. Bits of the low product below 21 never reach bit 39 of the
  // sum and are dropped once it is complete. Bits 70:18 of
  // c * 2^18 + high + (low >> 21) are c + floor(a * b / 2^39) modulo 2^53;
  // the low 18 bits only supply the carry.
  logic signed [73:0] low_product;
  logic signed [70:0] high_product;
  logic signed [70:0] sum;

  assign low_product = 74'(product_0) + (74'(product_1) <<< 11);
  assign high_product = 71'(product_2) + (71'(product_3) <<< 10);
  assign sum = {addend, 18'd0} + high_product + 71'(low_product >>> 21);

  always_ff @(posedge clk) begin
    result <= 53'(sum >>> 18);
  end

endmodule
