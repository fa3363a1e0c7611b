// Single-port 1024x32 list SRAM macro with its request and read data registers.
module sram_1024x32 #(
  parameter int LIST_DEPTH = 1024
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_possible,   // high in every cycle with a request
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  if (LIST_DEPTH != 1024) begin : g_depth_check
    $error("sram_1024x32 holds 1024 entries, not %0d", LIST_DEPTH);
  end

  // REQUEST REGISTERS
  // As in the 512x32 wrapper: clocked when a request is possible and in the
  // cycle after one, with A_MEN low between requests.
  logic        request_q;
  logic        write_q;
  logic [9:0]  address_q;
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

  // MACRO
  logic        enable;
  logic [31:0] dout;

  assign enable = request_q && !scan_en;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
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
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ CAPTURE
  // DOUT goes straight into the capture register, with nothing ahead of it:
  // the 1024x32 access leaves little of the period at the slow corner.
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
