// Host side of the register port, one request at a time, with handshake checks.
class host_port;

  localparam real DRIVE_DELAY = 2.0;   // ns after the clk_cfg edge
  localparam int ACCESS_LIMIT = 400;   // clk_cfg cycles for one access

  virtual tb_stroke_if vif;
  int errors;
  bit checks_on;
  bit request_open;                    // raised, reg_ack not yet seen
  int reset_edges;                     // clk_cfg edges sampled in reset
  bit ack_before;
  logic [31:0] rdata_before;
  realtime raise_time;
  realtime ack_time;

  function new(virtual tb_stroke_if vif);
    this.vif = vif;
    errors = 0;
    checks_on = 1'b0;
    request_open = 1'b0;
    reset_edges = 0;
    ack_before = 1'b0;
    rdata_before = '0;
    raise_time = 0;
    ack_time = 0;
  endfunction

  function void fail(string message);
    errors++;
    $error("host: %s", message);
  endfunction

  task run();
    fork
      watch_reset();
      watch_handshake();
    join_none
  endtask

  // The host shares rst_cfg_n and drops its request at once
  task watch_reset();
    forever begin
      @(negedge vif.rst_cfg_n);
      vif.reg_req = 1'b0;
      request_open = 1'b0;
    end
  endtask

  // reg_ack is one cycle long and answers an open request. In the first
  // three edges of a host reset it may still complete a transfer that the
  // port had finished before its reset synchronizer acted. reg_rdata holds
  // from one reg_ack to the next, except in a host reset.
  task watch_handshake();
    forever begin
      @(posedge vif.clk_cfg);
      if (!vif.rst_cfg_n)
        reset_edges++;
      else
        reset_edges = 0;

      if (checks_on) begin
        if ($isunknown(vif.reg_ack)) begin
          fail("reg_ack unknown");
        end else if (vif.reg_ack) begin
          if (ack_before)
            fail("reg_ack high for two cycles");
          if (!vif.rst_cfg_n && reset_edges > 3)
            fail("reg_ack during rst_cfg_n");
          else if (vif.rst_cfg_n && !request_open)
            fail($sformatf("reg_ack without a request at %0t", $realtime));
        end
        if (vif.reg_ack !== 1'b1 && vif.rst_cfg_n && reset_edges == 0 && vif.reg_rdata !== rdata_before)
          fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h without reg_ack at %0t", rdata_before,
                         vif.reg_rdata, $realtime));
      end
      ack_before = vif.reg_ack === 1'b1;
      rdata_before = vif.reg_rdata;
    end
  endtask

  // Raises the request after the next clk_cfg edge out of reset and holds
  // it until reg_ack or a host reset; acked tells which ended it. With
  // hold_cycles the request stays up that much longer after reg_ack, and
  // any reg_ack meanwhile fails as one without a request.
  task transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                output logic [31:0] rdata, output bit acked, input int hold_cycles = 0);
    int waited;

    acked = 1'b0;
    rdata = 'x;
    @(posedge vif.clk_cfg);
    while (!vif.rst_cfg_n)
      @(posedge vif.clk_cfg);
    #(DRIVE_DELAY);
    vif.reg_req = 1'b1;
    vif.reg_write = write;
    vif.reg_addr = address;
    vif.reg_wdata = wdata;
    request_open = 1'b1;
    raise_time = $realtime;

    waited = 0;
    forever begin
      @(posedge vif.clk_cfg);
      if (!vif.rst_cfg_n) begin
        vif.reg_req = 1'b0;
        request_open = 1'b0;
        break;
      end
      if (vif.reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = vif.reg_rdata;
        ack_time = $realtime;
        break;
      end
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no reg_ack for %s of 0x%03h within %0d cycles", write ? "write" : "read",
                       address, ACCESS_LIMIT));
        break;
      end
    end

    if (vif.rst_cfg_n) begin
      #(DRIVE_DELAY);
      request_open = 1'b0;
      repeat (hold_cycles)
        @(posedge vif.clk_cfg);
      if (hold_cycles > 0)
        #(DRIVE_DELAY);
      vif.reg_req = 1'b0;
    end
  endtask

  task write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    transfer(1'b1, address, data, unused, acked);
    if (!acked)
      fail($sformatf("write of 0x%03h ended without reg_ack", address));
  endtask

  task read(input logic [11:0] address, output logic [31:0] data);
    bit acked;
    transfer(1'b0, address, '0, data, acked);
    if (!acked)
      fail($sformatf("read of 0x%03h ended without reg_ack", address));
  endtask

endclass
