// List fetcher: reads the active bank one entry a cycle into a short queue.
module list_fetch #(
  parameter int LIST_DEPTH = 1024
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // FRAME CONTROL
  input  logic        list_start,
  input  logic        abort,
  input  logic        active_bank,
  input  logic        stop,

  // ENTRY STREAM
  output logic        entry_valid,
  input  logic        entry_ready,
  input  logic        entry_take_possible,
  output logic [63:0] entry_data,
  output logic        entry_last,

  // HOST PORT TO THE FILL BANK
  input  logic        host_request,
  input  logic        host_write,
  input  logic [$clog2(LIST_DEPTH):0] host_address,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata
);

  localparam int DEPTH = 4;
  localparam int SRAMS = 4;
  localparam int ENTRY_BITS = $clog2(LIST_DEPTH);
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(LIST_DEPTH - 1);

  // FETCH ADDRESS
  logic       fetching;
  logic [ENTRY_BITS-1:0] fetch_address;
  logic       fetch_issue;
  logic       fetch_possible;
  logic       flush;

  assign flush = abort || stop || list_start;

  always_ff @(posedge clk) begin
    if (rst || abort || stop) begin
      fetching <= 1'b0;
      fetch_address <= '0;
    end else if (list_start) begin
      fetching <= 1'b1;
      fetch_address <= '0;
    end else if (fetch_issue) begin
      fetching <= fetch_address != LAST_ENTRY;
      fetch_address <= fetch_address + 1'b1;
    end
  end

  // SRAM REQUESTS
  // Bank A is L0 (low word) and L1, bank B is L2 and L3. The fetcher reads
  // both words of the active bank, the host one word of the other bank.
  logic [SRAMS-1:0]       sram_request;
  logic [SRAMS-1:0]       sram_possible;
  logic [SRAMS-1:0]       sram_write;
  logic [SRAMS-1:0][ENTRY_BITS-1:0] sram_address;
  logic [SRAMS-1:0][31:0] sram_read_data;

  for (genvar i = 0; i < SRAMS; i++) begin : g_sram
    logic in_active_bank;
    logic host_target;

    assign in_active_bank = active_bank == (i >= 2);
    assign host_target = !in_active_bank && host_address[0] == (i % 2 == 1);
    assign sram_request[i] = in_active_bank ? fetch_issue : host_request && host_target;
    assign sram_possible[i] = in_active_bank ? fetch_possible : host_request && host_target;
    assign sram_write[i] = !in_active_bank && host_write;
    assign sram_address[i] = in_active_bank ? fetch_address : host_address[ENTRY_BITS:1];
  end

  sram_1024x32 #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_list0 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .request          (sram_request[0]),
    .request_possible (sram_possible[0]),
    .write            (sram_write[0]),
    .address          (sram_address[0]),
    .write_data       (host_wdata),
    .read_data        (sram_read_data[0])
  );

  sram_1024x32 #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_list1 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .request          (sram_request[1]),
    .request_possible (sram_possible[1]),
    .write            (sram_write[1]),
    .address          (sram_address[1]),
    .write_data       (host_wdata),
    .read_data        (sram_read_data[1])
  );

  sram_1024x32 #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_list2 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .request          (sram_request[2]),
    .request_possible (sram_possible[2]),
    .write            (sram_write[2]),
    .address          (sram_address[2]),
    .write_data       (host_wdata),
    .read_data        (sram_read_data[2])
  );

  sram_1024x32 #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_list3 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .request          (sram_request[3]),
    .request_possible (sram_possible[3]),
    .write            (sram_write[3]),
    .address          (sram_address[3]),
    .write_data       (host_wdata),
    .read_data        (sram_read_data[3])
  );

  // READS IN FLIGHT
  logic [2:0] read_pending;                 // reads issued 1, 2 and 3 cycles ago
  logic [2:0] read_last;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[1:0], fetch_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_last <= {read_last[1:0], fetch_address == LAST_ENTRY};
  end

  // ENTRY QUEUE
  // A read is issued only when the queue will have room for its entry three
  // cycles later, counting the entry taken in this cycle.
  logic [DEPTH-1:0][63:0] queue_data;
  logic [DEPTH-1:0]       queue_last;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic [2:0]             queue_count;
  logic                   push;
  logic                   pop;
  logic [2:0]             queued;
  logic [2:0]             committed;

  assign push = read_pending[2];
  assign pop = entry_valid && entry_ready;
  assign queued = queue_count + 3'(read_pending[0]) + 3'(read_pending[1])
                  + 3'(read_pending[2]);
  assign committed = queued - 3'(pop);
  assign fetch_issue = fetching && committed < 3'(DEPTH);

  // The SRAM request gates take this instead of fetch_issue, which waits
  // for the transform to take an entry. A full queue needs a pop to issue,
  // and a pop needs entry_take_possible, a short cone in the transform.
  assign fetch_possible = fetching && (queued < 3'(DEPTH) || (entry_valid && entry_take_possible));

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar place = 0; place < DEPTH; place++) begin : g_queue
    logic place_clk;

    clock_gate u_cg_place (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(place)),
      .test_enable (scan_en),
      .gclk        (place_clk)
    );

    always_ff @(posedge place_clk) begin
      queue_data[place] <= active_bank ? {sram_read_data[3], sram_read_data[2]}
                                       : {sram_read_data[1], sram_read_data[0]};
      queue_last[place] <= read_last[2];
    end
  end

  assign entry_valid = queue_count != 3'd0;
  assign entry_data = queue_data[read_pointer];
  assign entry_last = queue_last[read_pointer];

  // HOST ACCESS
  // The fill bank is never read by the fetcher, so a host access is issued
  // in the cycle of its request. The SRAM read is remembered because a take
  // may swap the banks before the data returns.
  logic       host_write_done;
  logic [2:0] host_read_pending;
  logic [1:0] host_read_sram;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_write_done <= 1'b0;
      host_read_pending <= '0;
    end else begin
      host_write_done <= host_request && host_write;
      host_read_pending <= {host_read_pending[1:0], host_request && !host_write};
    end
  end

  always_ff @(posedge clk) begin
    if (host_request) begin
      host_read_sram <= {!active_bank, host_address[0]};
    end
  end

  assign host_done = host_write_done || host_read_pending[2];
  assign host_rdata = sram_read_data[host_read_sram];

  // CHECKS
  // The checks start at the first reset, so that a random start state before
  // it is never judged. Only they read this flag, and synthesis drops it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    push && !pop |-> queue_count < 3'(DEPTH));

  take_covered: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    pop |-> entry_take_possible);

  request_covered: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    (sram_request & ~sram_possible) == '0);

endmodule
