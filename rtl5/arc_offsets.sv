// Arc offsets: radius times cosine and sine of one angle.
module arc_offsets (
  input  logic               angle_clk,             // the item stages' gated clocks
  input  logic               table_clk,
  input  logic               product_clk,
  input  logic [15:0]        radius,
  input  logic [9:0]         angle,
  output logic signed [16:0] cosine,                // three cycles after the angle
  output logic signed [16:0] sine
);

  // The table function's argument shares the name of the angle port.
  /* verilator lint_off VARHIDDEN */
  `include "sine_table.svh"
  /* verilator lint_on VARHIDDEN */

  // TABLE LOOKUP
  // The table is exactly odd over half a turn (sin_t(a + 512) = -sin_t(a)),
  // so only its first two quadrants are built, indexed by the low angle bits
  // without arithmetic. Magnitude and sign stay apart, and the sign is
  // applied inside the product.
  typedef struct packed {
    logic        negative;
    logic [15:0] magnitude;
  } table_value_t;

  function automatic logic [15:0] rising(input logic [7:0] step);
    return 16'(sine_table({2'b00, step}));
  endfunction

  function automatic logic [15:0] falling(input logic [7:0] step);
    return 16'(sine_table({2'b01, step}));
  endfunction

  function automatic table_value_t table_sine(input logic [9:0] phase);
    return '{negative: phase[9], magnitude: phase[8] ? falling(phase[7:0]) : rising(phase[7:0])};
  endfunction

  function automatic table_value_t table_cosine(input logic [9:0] phase);
    return '{negative: phase[9] ^ phase[8],
             magnitude: phase[8] ? rising(phase[7:0]) : falling(phase[7:0])};
  endfunction

  // PRODUCT
  // rc(r, a) = (r * table + 2^14) >> 15 stays inside 32 bits. A negative
  // value enters as its ones' complement with r added once more.
  function automatic logic signed [16:0] scale(input logic [15:0] length,
                                               input table_value_t value);
    logic signed [16:0] factor;
    logic signed [16:0] operand;
    logic signed [33:0] product;

    // The radius is unsigned. It goes through a 17-bit signed variable
    // because one simulator extended the concatenation from 16 bits.
    factor = $signed({1'b0, length});
    operand = $signed({1'b0, value.magnitude} ^ {17{value.negative}});
    product = factor * operand
              + $signed({18'd0, value.negative ? length : 16'd0}) + 34'sd16384;
    return 17'(product >>> 15);
  endfunction

  // ANGLE
  logic [15:0] radius_angle;
  logic [9:0]  angle_q;

  always_ff @(posedge angle_clk) begin
    radius_angle <= radius;
    angle_q <= angle;
  end

  // TABLE VALUES
  logic [15:0]  radius_table;
  table_value_t cos_table;
  table_value_t sin_table;

  always_ff @(posedge table_clk) begin
    radius_table <= radius_angle;
    cos_table <= table_cosine(angle_q);
    sin_table <= table_sine(angle_q);
  end

  // PRODUCTS
  always_ff @(posedge product_clk) begin
    cosine <= scale(radius_table, cos_table);
    sine <= scale(radius_table, sin_table);
  end

endmodule
