// Arc offsets: radius times cosine and sine at a chord angle and at the start angle.
module arc_offsets (
  input  logic               angle_clk,             // the item stages' gated clocks
  input  logic               table_clk,
  input  logic               product_clk,
  input  logic [15:0]        radius,
  input  logic [9:0]         chord_angle,
  input  logic [9:0]         start_angle,
  output logic signed [16:0] chord_cos,             // three cycles after the angles
  output logic signed [16:0] chord_sin,
  output logic signed [16:0] start_cos,
  output logic signed [16:0] start_sin
);

  `include "sine_table.svh"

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

  function automatic table_value_t table_sine(input logic [9:0] angle);
    return '{negative: angle[9], magnitude: angle[8] ? falling(angle[7:0]) : rising(angle[7:0])};
  endfunction

  function automatic table_value_t table_cosine(input logic [9:0] angle);
    return '{negative: angle[9] ^ angle[8],
             magnitude: angle[8] ? rising(angle[7:0]) : falling(angle[7:0])};
  endfunction

  // PRODUCT
  // rc(r, a) = (r * table + 2^14) >> 15 stays inside 32 bits. A negative
  // value enters as its ones' complement with r added once more.
  function automatic logic signed [16:0] scale(input logic [15:0] length,
                                               input table_value_t value);
    logic signed [16:0] radius;
    logic signed [16:0] operand;
    logic signed [33:0] product;

    // The radius is unsigned. It goes through a 17-bit signed variable
    // because one simulator extended the concatenation from 16 bits.
    radius = $signed({1'b0, length});
    operand = $signed({1'b0, value.magnitude} ^ {17{value.negative}});
    product = radius * operand
              + $signed({18'd0, value.negative ? length : 16'd0}) + 34'sd16384;
    return 17'(product >>> 15);
  endfunction

  // ANGLES
  logic [15:0] radius_angles;
  logic [9:0]  chord_angle_q;
  logic [9:0]  start_angle_q;

  always_ff @(posedge angle_clk) begin
    radius_angles <= radius;
    chord_angle_q <= chord_angle;
    start_angle_q <= start_angle;
  end

  // TABLE VALUES
  logic [15:0]  radius_table;
  table_value_t chord_cos_table;
  table_value_t chord_sin_table;
  table_value_t start_cos_table;
  table_value_t start_sin_table;

  always_ff @(posedge table_clk) begin
    radius_table <= radius_angles;
    chord_cos_table <= table_cosine(chord_angle_q);
    chord_sin_table <= table_sine(chord_angle_q);
    start_cos_table <= table_cosine(start_angle_q);
    start_sin_table <= table_sine(start_angle_q);
  end

  // PRODUCTS
  always_ff @(posedge product_clk) begin
    chord_cos <= scale(radius_table, chord_cos_table);
    chord_sin <= scale(radius_table, chord_sin_table);
    start_cos <= scale(radius_table, start_cos_table);
    start_sin <= scale(radius_table, start_sin_table);
  end

endmodule
