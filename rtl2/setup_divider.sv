// Restoring divider for the step increments of a segment, both axes at once.
module setup_divider #(
  parameter int BITS_PER_CYCLE = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        abort,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] magnitude_x,    // |dx|
  input  logic [15:0] magnitude_y,    // |dy|
  input  logic [15:0] divisor,        // N, held while busy
  output logic        busy,
  output logic [31:0] quotient_x,     // floor(|dx| * 2^24 / N)
  output logic [31:0] quotient_y
);

  localparam int CYCLES = 32 / BITS_PER_CYCLE;
  localparam int COUNT_BITS = $clog2(CYCLES + 1);
  localparam logic [COUNT_BITS-1:0] COUNT_START = COUNT_BITS'(CYCLES);

  // The quotient is below 2^32 because N >= |d| / 128, so the first eight
  // dividend bits are already below N and seed the remainder.
  logic [15:0] remainder_x;
  logic [15:0] remainder_y;
  logic [COUNT_BITS-1:0] count;

  // ITERATIONS
  // Each quotient register starts with the remaining dividend bits, which
  // shift out at the top as the quotient bits shift in at the bottom.
  logic [15:0] next_remainder_x;
  logic [15:0] next_remainder_y;
  logic [31:0] next_quotient_x;
  logic [31:0] next_quotient_y;

  always_comb begin
    logic [16:0] trial;

    next_remainder_x = remainder_x;
    next_remainder_y = remainder_y;
    next_quotient_x = quotient_x;
    next_quotient_y = quotient_y;
    for (int bit_index = 0; bit_index < BITS_PER_CYCLE; bit_index++) begin
      trial = {next_remainder_x, next_quotient_x[31]};
      next_quotient_x = {next_quotient_x[30:0], trial >= {1'b0, divisor}};
      next_remainder_x = trial >= {1'b0, divisor} ? 16'(trial - {1'b0, divisor}) : trial[15:0];

      trial = {next_remainder_y, next_quotient_y[31]};
      next_quotient_y = {next_quotient_y[30:0], trial >= {1'b0, divisor}};
      next_remainder_y = trial >= {1'b0, divisor} ? 16'(trial - {1'b0, divisor}) : trial[15:0];
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst || abort)
      count <= '0;
    else if (start)
      count <= COUNT_START;
    else if (busy)
      count <= count - 1'b1;
  end

  assign busy = count != '0;

  // DATAPATH
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start || busy || rst),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      remainder_x <= {8'd0, magnitude_x[15:8]};
      remainder_y <= {8'd0, magnitude_y[15:8]};
      quotient_x <= {magnitude_x[7:0], 24'd0};
      quotient_y <= {magnitude_y[7:0], 24'd0};
    end else begin
      remainder_x <= next_remainder_x;
      remainder_y <= next_remainder_y;
      quotient_x <= next_quotient_x;
      quotient_y <= next_quotient_y;
    end
  end

endmodule
