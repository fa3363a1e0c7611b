// Unit test of the 3.0 setup multiplier: result = c + floor(a * b / 2^39),
// modulo 2^53, three cycles after a and b are issued and one cycle after c.
// A new operand pair is issued in every cycle, so the stages are checked
// full as well. The operands are random, with the extremes and the slice
// boundaries of b mixed in.
`timescale 1ns / 1ps

module setup_multiplier_tb;

  localparam int VECTORS = 20000;

  logic               clk = 1'b0;
  logic signed [52:0] multiplicand = '0;
  logic signed [40:0] point = '0;
  logic signed [52:0] addend = '0;
  logic signed [52:0] result;

  setup_multiplier dut (
    .clk          (clk),
    .multiplicand (multiplicand),
    .point        (point),
    .addend       (addend),
    .result       (result)
  );

  always #5 clk = ~clk;

  // Expected result of the pair issued in a cycle, and its addend.
  logic signed [52:0] expected [$];
  logic signed [52:0] addends [$];

  function automatic logic signed [52:0] reference(logic signed [52:0] a, logic signed [40:0] b,
                                                   logic signed [52:0] c);
    logic signed [127:0] product;
    product = 128'(a) * 128'(b);
    return 53'(128'(c) + (product >>> 39));
  endfunction

  function automatic logic signed [52:0] pick_multiplicand(int i);
    case (i % 16)
      0: return 53'sh0FFFFFFFFFFFFF;          // largest
      1: return -53'sh10000000000000;         // smallest
      2: return -53'sd1;
      default: return {$urandom, $urandom} % (64'd1 << 53);
    endcase
  endfunction

  function automatic logic signed [40:0] pick_point(int i);
    case (i % 13)
      0: return 41'sh0FFFFFFFFFF;             // largest
      1: return -41'sh10000000000;            // smallest
      2: return 41'(1) << 21;                 // slice boundaries
      3: return (41'(1) << 31) - 41'sd1;
      4: return 41'(11'h7FF) << 21;
      default: return {$urandom, $urandom} % (64'd1 << 41);
    endcase
  endfunction

  int errors = 0;
  int checked = 0;

  initial begin
    logic signed [52:0] a;
    logic signed [40:0] b;
    logic signed [52:0] c;
    for (int i = 0; i < VECTORS + 3; i++) begin
      @(negedge clk);
      // Issue a and b now; c of the pair issued two cycles ago.
      if (i < VECTORS) begin
        a = pick_multiplicand(i);
        b = pick_point(i);
        c = {$urandom, $urandom} % (64'd1 << 53);
        multiplicand = a;
        point = b;
        addends.push_back(c);
        expected.push_back(reference(a, b, c));
      end
      if (i >= 2 && addends.size() > 0) begin
        addend = addends.pop_front();
      end
      // The result of the pair issued three cycles ago.
      if (i >= 3) begin
        logic signed [52:0] want;
        want = expected.pop_front();
        checked++;
        if (result !== want) begin
          errors++;
          if (errors <= 5) begin
            $display("MULTIPLIER mismatch at vector %0d: %h, expected %h", i - 3, result, want);
          end
        end
      end
    end
    $display("MULTIPLIER checked %0d results, %0d wrong", checked, errors);
    if (errors != 0 || checked != VECTORS) begin
      $error("setup multiplier: %0d of %0d results wrong", errors, checked);
    end else begin
      $display("MULTIPLIER PASS");
    end
    $finish;
  end

endmodule
