// Host side of the register port, running on clk_cfg.
module reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // HOST
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TO THE CORE
  output logic        request_level,
  output logic        hold_write,
  output logic [11:0] hold_address,
  output logic [31:0] hold_wdata,

  // FROM THE CORE
  input  logic        ack_level,
  input  logic        core_reset_level,
  input  logic [31:0] read_hold
);

  // LEVEL SYNCHRONIZERS
  logic ack_seen;
  logic core_reset_seen;

  // These sample the other domain and are left out of this domain's reset,
  // so that the two low samples counted after a reset are real ones.
  synchronizer u_sync_ack (
    .clk (clk),
    .rst (1'b0),
    .d   (ack_level),
    .q   (ack_seen)
  );

  synchronizer u_sync_core_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (core_reset_level),
    .q   (core_reset_seen)
  );

  // HANDSHAKE
  logic ack_low_before;   // ack_seen was low in the previous cycle
  logic request_released; // reg_req seen low since the port last took a request
  logic accept;
  logic finish;

  assign accept = !rst && reg_req && request_released && !request_level
                  && !ack_seen && ack_low_before && !core_reset_seen;

  // A core reset ends the transfer unless the acknowledge got here first.
  assign finish = !rst && request_level && (ack_seen || core_reset_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      ack_low_before <= 1'b0;
    end else begin
      ack_low_before <= !ack_seen;
      reg_ack <= finish;

      // One enable and a choice, since exclusive else-if arms put an x into the
      // equivalence reference.
      if (accept || finish) begin
        request_level <= accept;
      end
    end
  end

  // Outside the reset, so that a request that the port took before a reset
  // of its own and that the host still holds is not taken again after it,
  // while a request raised during the reset is. It clears when the port
  // takes a request and sets whenever reg_req is sampled low, the reset's
  // cycles included, in which accept is low. accept implies reg_req, so one
  // enable and a choice serve, as for request_level.
  always_ff @(posedge clk) begin
    if (accept || !reg_req) begin
      request_released <= !reg_req;
    end
  end

  // REQUEST HOLDING REGISTERS
  logic hold_clk;

  clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_address <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // READ DATA
  logic rdata_clk;

  clock_gate u_cg_rdata (
    .clk         (clk),
    .enable      (finish || rst),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  // Writes and transfers ended by a core reset return zero.
  always_ff @(posedge rdata_clk) begin
    if (rst || hold_write || !ack_seen) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

endmodule
