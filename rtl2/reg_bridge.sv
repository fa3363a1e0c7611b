// Core side of the register port: takes the request level and performs the access.
module reg_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // FROM THE PORT
  input  logic        request_level,
  input  logic        cfg_reset_level,
  input  logic        hold_write,
  input  logic [11:0] hold_address,
  input  logic [31:0] hold_wdata,

  // TO THE PORT
  output logic        ack_level,
  output logic [31:0] read_hold,

  // ACCESS
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // LEVEL SYNCHRONIZERS
  logic request_seen;
  logic cfg_reset_seen;

  synchronizer u_sync_request (
    .clk (clk),
    .rst (1'b0),
    .d   (request_level),
    .q   (request_seen)
  );

  synchronizer u_sync_cfg_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (cfg_reset_level),
    .q   (cfg_reset_seen)
  );

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RELEASE
  } bridge_state_t;

  bridge_state_t state;
  logic          start;
  logic          read_done;

  assign start = !rst && (state == IDLE) && request_seen && !cfg_reset_seen;
  assign read_done = !rst && (state == ACCESS) && access_done && !access_write;

  // After a reset the bridge waits in RELEASE for the request level to
  // fall, so a request caught by the reset is never performed twice.
  // A clk_cfg reset during an access raises the acknowledge at once, so the
  // port, once out of reset, waits until this access has completed.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RELEASE;
      ack_level <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_done) begin
            state <= RELEASE;
          end
          if (access_done || cfg_reset_seen) begin
            ack_level <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            ack_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST CAPTURE
  logic capture_clk;

  clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= hold_write;
    access_address <= hold_address;
    access_wdata <= hold_wdata;
  end

  // READ DATA HOLDING REGISTER
  logic read_clk;

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= access_rdata;
  end

endmodule
