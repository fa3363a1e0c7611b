// Frame control: takes commits and starts or aborts a list at each frame start.
module frame_ctrl (
  input  logic clk,
  input  logic rst,

  input  logic frame_sync,
  input  logic commit_pending,
  input  logic list_valid,
  input  logic list_done,

  output logic take,
  output logic list_start,
  output logic abort,
  output logic busy,
  output logic run,
  output logic set_overrun
);

  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  // FRAME START
  logic sync_now;
  logic sync_before;
  logic frame_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_now <= 1'b0;
      sync_before <= 1'b0;
    end else begin
      sync_now <= frame_sync;
      sync_before <= sync_now;
    end
  end

  assign frame_start = sync_now && !sync_before;

  // LAUNCH
  // The take is issued in the cycle after the frame start, and list_valid is
  // looked at one cycle after the take, once config_regs has updated it.
  // A frame start during these two cycles counts as one during a list.
  logic launch_take;
  logic launch_check;
  logic drawing;
  logic stop_list;

  assign drawing = busy || launch_take || launch_check;
  assign stop_list = frame_start && drawing;

  always_ff @(posedge clk) begin
    if (rst) begin
      take <= 1'b0;
      launch_take <= 1'b0;
      launch_check <= 1'b0;
      list_start <= 1'b0;
      abort <= 1'b0;
      set_overrun <= 1'b0;
    end else begin
      take <= frame_start && !drawing && commit_pending;
      launch_take <= frame_start && !drawing;
      launch_check <= launch_take && !stop_list;
      list_start <= launch_check && !stop_list && list_valid;
      abort <= stop_list;
      set_overrun <= stop_list;
    end
  end

  // BUSY AND RUN
  // run stays high for a few cycles after the list ends or is aborted, so
  // the drawing units clear their outputs before their clocks stop.
  logic [1:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      run <= 1'b0;
      drain <= '0;
    end else begin
      if (launch_check && !stop_list && list_valid) begin
        busy <= 1'b1;
        run <= 1'b1;
        drain <= '0;
      end else if (abort || (busy && list_done)) begin
        busy <= 1'b0;
        drain <= DRAIN_CYCLES;
      end else if (stop_list) begin
        busy <= 1'b0;
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
        run <= drain != 2'd1;
      end
    end
  end

  // CHECKS
  // The checks start at the first reset, so that a random start state before
  // it is never judged. Only they read this flag, and synthesis drops it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  start_or_abort: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(list_start && abort));

  start_after_take: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    take |-> !list_start);

endmodule
