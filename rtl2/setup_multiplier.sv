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
  // The point is split at bit 21: the low part is unsigned, the high part
  // carries the sign. Bits of the low product below 21 never reach bit 39 of
  // the sum and are dropped.
  logic signed [21:0] low_point;
  logic signed [19:0] high_point;
  logic signed [73:0] low_product;
  logic signed [70:0] high_product;
  logic signed [52:0] low_part;
  logic signed [70:0] high_part;

  assign low_point = $signed({1'b0, point_held[20:0]});
  assign high_point = point_held[40:21];
  assign low_product = multiplicand_held * low_point;
  assign high_product = multiplicand_held * high_point;

  always_ff @(posedge clk) begin
    low_part <= 53'(low_product >>> 21);
    high_part <= high_product;
  end

  // ADDEND AND FLOOR
  // Bits 70:18 of c * 2^18 + high + (low >> 21) are c + floor(a * b / 2^39)
  // modulo 2^53; the low 18 bits only supply the carry.
  logic signed [70:0] sum;

  assign sum = {addend, 18'd0} + high_part + 71'(low_part);

  always_ff @(posedge clk) begin
    result <= 53'(sum >>> 18);
  end

endmodule
