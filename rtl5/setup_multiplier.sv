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

  // PRODUCT
  // The whole product is formed in this stage, so that only the 53 bits that
  // reach the result are registered. Bits 91:39 are floor(a * b / 2^39)
  // modulo 2^53, and the lower bits only supply the carry into bit 39.
  logic signed [93:0] product;
  logic [52:0] product_part;

  assign product = multiplicand_held * point_held;

  always_ff @(posedge clk) begin
    product_part <= product[91:39];
  end

  // ADDEND
  always_ff @(posedge clk) begin
    result <= addend + product_part;
  end

endmodule
