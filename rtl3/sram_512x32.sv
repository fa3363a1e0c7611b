// Single-port 512x32 SRAM macro with its request and read data registers.
module sram_512x32 (
  input  logic        clk,
  input  logic        clk_free,           // core clock ahead of the unit gates
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_possible,   // high in every cycle with a request
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // REQUEST REGISTERS
  // They are clocked when a request is possible and in the cycle after a
  // request, which clears request_q again. The gate takes request_possible,
  // a short cone, because the request itself can arrive late in the cycle.
  // Between requests the macro sees held values with A_MEN low. Reset
  // clears request_q, so that an SRAM that is never used starts idle.
  logic        request_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [31:0] write_data_q;
  logic        request_clk;

  clock_gate u_cg_request (
    .clk         (clk),
    .enable      (request_possible || request_q || rst),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_q <= request && !rst;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
  end

  // MACRO CLOCK
  // The macro has a gate of its own on the free-running core clock, open
  // only in the cycle of an access. The layout feeds it from near the root
  // of the tree, so that the macro is clocked about 1 ns ahead of the
  // capture register and its access time fits the 150 MHz cycle.
  logic        macro_clk;

  clock_gate u_cg_macro (
    .clk         (clk_free),
    .enable      (request_q),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  // MACRO
  logic        enable;
  logic [31:0] dout;

  assign enable = request_q && !scan_en;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (macro_clk),
    .A_MEN       (enable),
    .A_WEN       (write_q),
    .A_REN       (!write_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ CAPTURE
  // DOUT goes straight into the capture register, which is clocked only in
  // the cycle after a read, so it holds the word until the next read.
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_done <= enable && !write_q;
  end

  clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= dout;
  end

endmodule
