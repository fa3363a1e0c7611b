// Unit test of the 5.0 setup multiplier against the 2.0 module, bit for bit.
`timescale 1ns / 1ps

module setup_multiplier_5_0_tb;

  localparam int RANDOM_VECTORS = 20000;
  localparam int LATENCY = 3;

  logic               clk = 1'b0;
  logic signed [52:0] multiplicand = '0;
  logic signed [40:0] point = '0;
  logic signed [52:0] addend = '0;
  logic signed [52:0] result;
  logic signed [52:0] expected;

  setup_multiplier dut (
    .clk          (clk),
    .multiplicand (multiplicand),
    .point        (point),
    .addend       (addend),
    .result       (result)
  );

  // The 2.0 module, renamed when the test is built.
  setup_multiplier_2_0 reference (
    .clk          (clk),
    .multiplicand (multiplicand),
    .point        (point),
    .addend       (addend),
    .result       (expected)
  );

  always #5 clk = ~clk;

  // OPERAND EXTREMES AND SLICE BOUNDARIES
  // Products of 2^38 and 2^39 land on either side of the floor at bit 39.
  localparam int SPECIAL_MULTIPLICANDS = 14;
  localparam int SPECIAL_POINTS = 18;

  function automatic logic signed [52:0] special_multiplicand(int i);
    case (i)
      0:  return 53'sh0FFFFFFFFFFFFF;          // largest
      1:  return -53'sh10000000000000;         // smallest
      2:  return -53'sd1;
      3:  return 53'sd0;
      4:  return 53'sd1;
      5:  return 53'(1) << 38;
      6:  return -(53'(1) << 38);
      7:  return 53'(1) << 39;
      8:  return -(53'(1) << 39);
      9:  return (53'(1) << 39) - 53'sd1;
      10: return 53'sh0AAAAAAAAAAAAA;
      11: return 53'sh15555555555555;
      12: return 53'(1) << 51;
      default: return -(53'(1) << 51) + 53'sd1;
    endcase
  endfunction

  function automatic logic signed [40:0] special_point(int i);
    case (i)
      0:  return 41'sh0FFFFFFFFFF;             // largest
      1:  return -41'sh10000000000;            // smallest
      2:  return -41'sd1;
      3:  return 41'sd0;
      4:  return 41'sd1;
      5:  return 41'sd2;
      6:  return 41'(1) << 21;                 // high slice alone
      7:  return (41'(1) << 21) - 41'sd1;      // low slice full
      8:  return -(41'(1) << 21);
      9:  return 41'(1) << 20;
      10: return 41'(1) << 39;
      11: return (41'(1) << 31) - 41'sd1;
      12: return 41'(11'h7FF) << 21;
      13: return 41'sh0FFFFE00000;             // high slice largest, low zero
      14: return 41'sh100001FFFFF;             // high slice smallest, low full
      15: return 41'sh0AAAAAAAAAA;
      16: return 41'sh15555555555;
      default: return -41'sd2;
    endcase
  endfunction

  function automatic logic signed [52:0] random_word();
    return 53'({$urandom, $urandom});
  endfunction

  function automatic logic signed [52:0] pick_addend(int i);
    case (i % 7)
      0: return 53'sh0FFFFFFFFFFFFF;
      1: return -53'sh10000000000000;
      2: return -53'sd1;
      default: return random_word();
    endcase
  endfunction

  int errors = 0;
  int checked = 0;
  int unknown = 0;
  int issued = 0;

  // STIMULUS
  // Every pair of special operands first, then random operands with the
  // specials mixed in. A new pair and a new addend go in every cycle.
  initial begin
    for (int m = 0; m < SPECIAL_MULTIPLICANDS; m++) begin
      for (int p = 0; p < SPECIAL_POINTS; p++) begin
        @(negedge clk);
        multiplicand = special_multiplicand(m);
        point = special_point(p);
        addend = pick_addend(issued);
        issued++;
      end
    end

    for (int i = 0; i < RANDOM_VECTORS; i++) begin
      @(negedge clk);
      multiplicand = (i % 5 == 0) ? special_multiplicand(i % SPECIAL_MULTIPLICANDS) : random_word();
      point = (i % 7 == 0) ? special_point(i % SPECIAL_POINTS) : 41'(random_word());
      addend = pick_addend(issued);
      issued++;
    end

    repeat (LATENCY) begin
      @(negedge clk);
      multiplicand = random_word();
      point = 41'(random_word());
      addend = pick_addend(issued);
    end

    $display("MULTIPLIER 5.0 checked %0d results, %0d wrong, %0d unknown", checked, errors, unknown);
    if (errors != 0 || unknown != 0 || checked != issued) begin
      $error("setup multiplier 5.0: %0d of %0d results differ from 2.0", errors + unknown, checked);
    end else begin
      $display("MULTIPLIER 5.0 PASS");
    end
    $finish;
  end

  // COMPARISON
  // A result is checked from the third edge after its issue. An unknown
  // reference result counts as an error, so that two unknown values can't
  // pass as equal.
  int edges = 0;

  always @(posedge clk) begin
    #1;
    edges++;
    if (edges > LATENCY && checked < issued) begin
      checked++;
      if ($isunknown(expected)) begin
        unknown++;
      end else if (result !== expected) begin
        errors++;
        if (errors <= 5) begin
          $display("MULTIPLIER 5.0 mismatch at vector %0d: %h, 2.0 gives %h", checked - 1, result, expected);
        end
      end
    end
  end

endmodule
