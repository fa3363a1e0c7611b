// Run regport: the register map, commits around the frame start and font writes while drawing.

localparam int SWEEP_FIRST = -12;      // frame start against the request, in clk_core cycles
localparam int SWEEP_LAST = 24;
localparam int SWEEP_LEAD = 10;        // clk_cfg cycles before the request is raised
localparam int FRAME_LATE = 6;         // clk_core cycles after which a request is surely late

logic [11:0] unlisted [$] = '{12'h005, 12'h006, 12'h00f, 12'h02a, 12'h02f, 12'h03a, 12'h03f,
                              12'h040, 12'h0ff, 12'h100, 12'h200, 12'h3ff};
logic [11:0] reserved [$] = '{12'hc00, 12'hc01, 12'hc04, 12'hdef, 12'hfff};

task check_all_registers(string what);
  check_read(ADDR_CONTROL, what);
  check_read(ADDR_STEP_SHIFT, what);
  check_read(ADDR_DWELL, what);
  check_read(ADDR_PARAMS, what);
  for (int k = 0; k < 16; k++)
    check_read(ADDR_GAIN + 12'(k), what);
  for (int k = 0; k < 10; k++) begin
    check_read(ADDR_COEF_X + 12'(k), what);
    check_read(ADDR_COEF_Y + 12'(k), what);
  end
endtask

// A write that also lands in another register shows only if that register
// is written before it, so random values go in both address orders.
task write_all_registers(bit ones, bit descending = 1'b0);
  logic [11:0] addresses [$];

  addresses = '{ADDR_STEP_SHIFT, ADDR_DWELL};
  for (int k = 0; k < 16; k++)
    addresses.push_back(ADDR_GAIN + 12'(k));
  for (int k = 0; k < 10; k++) begin
    addresses.push_back(ADDR_COEF_X + 12'(k));
    addresses.push_back(ADDR_COEF_Y + 12'(k));
  end
  addresses.push_back(ADDR_PARAMS);
  if (descending)
    addresses.reverse();
  foreach (addresses[i])
    write(addresses[i], ones ? '1 : $urandom());
endtask

// Time at which the last frame_sync pulse rose
realtime frame_rise_time = 0;

task frame_sync_after(real delay);
  #(delay);
  @(posedge vif.clk_core);
  #1;
  vif.frame_sync = 1'b1;
  frame_rise_time = $realtime;
  core_cycles(3);
  #1;
  vif.frame_sync = 1'b0;
endtask

// Two short lists, one in each bank, with dwell cycles that show the dwell
// term of the live set. Entry 100 of each bank holds a known word beyond END.
task load_two_lists();
  list_builder list;
  step_t stream [$];

  write_set(plain_set(0));
  list = new(interval, 0);
  list.attr(1500);
  list.draw(120, 0);
  list.draw(130, 0);
  list.finish();
  write_list(list.entries);
  write(ADDR_FILL + 12'd200, 32'h5a5a_0001);
  write(ADDR_FILL + 12'd201, 32'h5a5a_0101);
  commit();
  draw_frame("first of two lists", stream);

  list = new(interval, 0);
  list.attr(2500);
  list.draw(0, 150);
  list.draw(0, 157);
  list.finish();
  write_list(list.entries);
  write(ADDR_FILL + 12'd200, 32'h5a5a_0002);
  write(ADDR_FILL + 12'd201, 32'h5a5a_0102);
endtask

// R2: a commit raised at every offset from a frame start. It is taken at
// this frame start or at the next one, never lost and never half taken.
task commit_sweep();
  step_t old_stream [$];
  step_t new_stream [$];
  bit list_error;
  bit acked;
  bit taken;
  bit done;
  logic [31:0] unused;
  logic [31:0] flags;
  int taken_count;
  int late_count;
  realtime raise_time;
  realtime ack_time;

  taken_count = 0;
  late_count = 0;
  for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
    stream_of(image.active_bank, image.live, old_stream, list_error);
    stream_of(!image.active_bank, image.staging, new_stream, list_error);
    monitor.arm_record();

    @(posedge vif.clk_cfg);
    fork
      begin
        cfg_cycles(SWEEP_LEAD - 1);
        host.transfer(1'b1, ADDR_CONTROL, 32'd1, unused, acked);
        raise_time = host.raise_time;
        ack_time = host.ack_time;
      end
      frame_sync_after(SWEEP_LEAD * CFG_PERIOD + offset * core_period);
    join
    void'(image.write(ADDR_CONTROL, 32'd1));

    monitor.wait_finished(START_LIMIT + old_stream.size() + new_stream.size(), done);
    wait_busy_clear("commit sweep");
    monitor.close_frame();
    read_status(flags);
    taken = !flags[COMMIT_PENDING];

    if (taken) begin
      taken_count++;
      void'(image.frame_start());
      if (!same_stream(monitor.observed, new_stream))
        fail($sformatf("commit sweep %0d: commit taken, but the frame is not the new list", offset));
    end else begin
      late_count++;
      if (!same_stream(monitor.observed, old_stream))
        fail($sformatf("commit sweep %0d: commit pending, but the frame is not the old list", offset));
    end
    if (!taken && ack_time < frame_rise_time)
      fail($sformatf("commit sweep %0d: commit acknowledged before the frame start was not taken", offset));
    if (taken && raise_time > frame_rise_time + FRAME_LATE * core_period)
      fail($sformatf("commit sweep %0d: commit raised after the frame start was taken by it", offset));

    // A late commit is taken at the next frame start
    if (!taken)
      draw("commit sweep, next frame");
    check_status(32'h0000_3f0f, 32'd0, "commit sweep");
  end
  $display("commit sweep: %0d taken at the frame start, %0d at the next", taken_count, late_count);
  if (taken_count == 0 || late_count == 0)
    fail("commit sweep did not cross the frame start");
endtask

// R2: with a commit pending, a staging write or a fill bank write at every
// offset from the frame start that takes the commit. It is refused before
// the take and lands after it; the frame is drawn from the committed
// values either way.
task write_sweep();
  step_t stream [$];
  bit list_error;
  bit acked;
  bit refused;
  bit done;
  logic [11:0] target;
  logic [31:0] value;
  logic [31:0] old_value;
  logic [31:0] data;
  logic [31:0] unused;
  logic [31:0] flags;
  int refused_count;
  int landed_count;
  realtime raise_time;
  realtime ack_time;

  refused_count = 0;
  landed_count = 0;
  for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
    commit();
    target = offset % 2 == 0 ? ADDR_DWELL : ADDR_FILL + 12'd200;
    value = target == ADDR_DWELL ? 32'(image.staging.dwell ^ 8'h5a) : $urandom();
    predict(stream, list_error);
    old_value = image.read(target);
    monitor.arm(stream);

    @(posedge vif.clk_cfg);
    fork
      begin
        cfg_cycles(SWEEP_LEAD - 1);
        host.transfer(1'b1, target, value, unused, acked);
        raise_time = host.raise_time;
        ack_time = host.ack_time;
      end
      frame_sync_after(SWEEP_LEAD * CFG_PERIOD + offset * core_period);
    join
    monitor.wait_finished(START_LIMIT + stream.size(), done);
    wait_busy_clear("write sweep");
    monitor.close_frame();

    read(target, data);
    read_status(flags);
    refused = data !== value;
    if (refused && data !== old_value)
      fail($sformatf("write sweep %0d: 0x%03h reads 0x%08h, neither 0x%08h nor 0x%08h", offset, target,
                     data, old_value, value));
    if (flags[WRITE_REFUSED] !== refused)
      fail($sformatf("write sweep %0d: write_refused %b, but the write %s", offset, flags[WRITE_REFUSED],
                     refused ? "was dropped" : "landed"));
    if (!refused && ack_time < frame_rise_time)
      fail($sformatf("write sweep %0d: write acknowledged before the frame start landed", offset));
    if (refused && raise_time > frame_rise_time + FRAME_LATE * core_period)
      fail($sformatf("write sweep %0d: write raised after the frame start was refused", offset));
    if (refused) begin
      refused_count++;
    end else begin
      landed_count++;
      void'(image.write(target, value));
    end
    clear_status(32'd1 << WRITE_REFUSED);
    check_status(32'h0000_3f0f, 32'd0, "write sweep");
  end
  $display("write sweep: %0d refused before the take, %0d landed after it", refused_count, landed_count);
  if (refused_count == 0 || landed_count == 0)
    fail("write sweep did not cross the frame start");
endtask

// R2: every write to the fill bank and the staging set is dropped while a
// commit is pending; font, STATUS and CONTROL writes are not.
task pending_writes();
  step_t stream [$];
  logic [31:0] old_value;

  commit();
  check_status(32'h0000_3f0f, 32'd0, "commit pending");
  write(ADDR_FILL + 12'd0, 32'hffff_ffff);
  write(ADDR_FILL + 12'd1, 32'hffff_ffff);
  write(ADDR_FILL + 12'd201, 32'h1234_5678);
  write_all_registers(1'b0);
  check_all_registers("writes while a commit is pending");
  check_read(ADDR_FILL + 12'd0, "fill bank while a commit is pending");
  check_read(ADDR_FILL + 12'd201, "fill bank while a commit is pending");
  check_status(32'h0000_3f0f, 32'd1 << WRITE_REFUSED, "after refused writes");

  old_value = image.font[1000];
  write(ADDR_FONT + 12'd1000, ~old_value);
  check_read(ADDR_FONT + 12'd1000, "font write while a commit is pending");
  write(ADDR_FONT + 12'd1000, old_value);
  commit();
  clear_status(32'd1 << WRITE_REFUSED);
  check_status(32'h0000_3f0f, 32'd0, "commit while a commit is pending");
  draw_frame("commit taken after refused writes", stream);
endtask

// R4: host font accesses while characters are drawn. Glyphs use words 0 to
// 575; the host rewrites used words with their own value, reads them, and
// writes and reads back the unused words 576 to 1023.
task font_while_drawing();
  font_image_t font;
  list_builder list;
  step_t stream [$];
  bit list_error;
  bit done;
  logic [31:0] data;
  logic [9:0] word;
  int accesses;
  int frames;

  random_font(font, 0);
  for (int code = 0; code < 128; code++)
    font[code] = font_directory(random_range(128, 560), random_range(3, 12));
  write_font(font);

  write_set(plain_set(0));
  list = new(interval, 0);
  list.font = image.font;
  list.attr(3000);
  for (int k = 0; k < 40; k++) begin
    if (k % 10 == 0)
      list.set_matrix(random_range(200, 600), random_range(-100, 100), random_range(-100, 100),
                      random_range(200, 600));
    list.character(random_range(0, 127));
    list.move(list.point_x + random_range(-40, 40), list.point_y + random_range(-40, 40));
  end
  list.finish();
  write_list(list.entries);
  commit();
  predict(stream, list_error);
  monitor.arm(stream);

  accesses = 0;
  frames = monitor.frames;
  fork
    pulse_frame_sync();
    begin
      while (monitor.frames == frames)
        @(posedge vif.clk_core);
      while (!monitor.finished) begin
        word = 10'(random_range(0, 575));
        write(ADDR_FONT + 12'(word), image.font[word]);
        check_read(ADDR_FONT + 12'(random_range(0, 575)), "font read while drawing");
        word = 10'(random_range(576, 1023));
        write(ADDR_FONT + 12'(word), $urandom());
        check_read(ADDR_FONT + 12'(word), "font write while drawing");
        accesses += 4;
      end
    end
  join
  monitor.wait_finished(START_LIMIT + stream.size(), done);
  if (!done)
    fail("font writes while drawing: list not finished");
  wait_busy_clear("font writes while drawing");
  monitor.close_frame();
  $display("font writes while drawing: %0d host accesses during %0d cycles", accesses, stream.size());
  for (int address = 0; address < FONT_WORDS; address++)
    check_read(ADDR_FONT + 12'(address), "font after drawing");
endtask

// The port takes a new request only once it has seen reg_req low, so a
// request left up well past its reg_ack is served once
task held_requests();
  logic [31:0] data;
  logic [31:0] value;
  bit acked;

  for (int k = 0; k < 4; k++) begin
    host.transfer(1'b0, ADDR_COEF_X + 12'(k), '0, data, acked, 16 + k);
    if (!acked || data !== image.read(ADDR_COEF_X + 12'(k)))
      fail($sformatf("held read %0d: reg_ack %b, data 0x%08h", k, acked, data));
    value = $urandom();
    host.transfer(1'b1, ADDR_FONT + 12'(700 + k), value, data, acked, 16 + k);
    if (!acked)
      fail($sformatf("held write %0d: no reg_ack", k));
    void'(image.write(ADDR_FONT + 12'(700 + k), value));
    cfg_cycles(8);
    check_read(ADDR_FONT + 12'(700 + k), "font word after a held write");
  end
endtask

// The sticky bits set together, then cleared one at a time
task sticky_bits();
  list_builder list;
  step_t stream [$];
  bit list_error;
  logic [31:0] sticky;

  // write_refused
  commit();
  write(ADDR_DWELL, 32'd7);
  draw("sticky bits, commit taken");

  // list_error
  list = new(interval, 0);
  list.attr(1000);
  list.draw(200, 0);
  list.stop({4'd9, 60'd0});
  list.draw(0, 0);
  list.finish();
  write_list(list.entries);
  commit();
  predict(stream, list_error);
  if (!list_error)
    fail("bench: the model finds no list error in an illegal entry");
  monitor.arm(stream);
  pulse_frame_sync();
  wait_list_end(stream.size(), list.entries.size(), "sticky bits, illegal entry");

  // overrun
  list = new(interval, 0);
  list.attr(1000);
  for (int k = 0; k < 12; k++)
    list.draw(k % 2 == 0 ? 256 : 0, 0);
  list.finish();
  write_list(list.entries);
  commit();
  abort_frame("sticky bits, overrun", 300);

  sticky = (32'd1 << WRITE_REFUSED) | (32'd1 << LIST_ERROR) | (32'd1 << OVERRUN);
  check_status(32'h0000_3f0f, sticky, "three sticky bits");
  for (int bit_index = OVERRUN; bit_index <= WRITE_REFUSED; bit_index++) begin
    clear_status(32'd1 << bit_index);
    sticky[bit_index] = 1'b0;
    check_status(32'h0000_3f0f, sticky, $sformatf("STATUS bit %0d cleared", bit_index));
  end
  draw("sticky bits, list after the overrun");
endtask

// TRANSFER TIMING
// Region 0 reads and reserved-region writes, mostly back to back, judged
// against the edge counts of the transfer timing in the interface
// specification. The two clock periods drift against each other, so the
// transfers meet every phase.
localparam int TIMING_TRANSFERS = 300;

// Edge of the queue that is the count-th strictly after time
function realtime edge_after(const ref realtime edges [$], input realtime time_ns, input int count);
  foreach (edges[i])
    if (edges[i] > time_ns + 0.0005) begin
      if (count == 1)
        return edges[i];
      count--;
    end
  return -1.0;
endfunction

bit recording_edges = 1'b0;
realtime core_edges [$];
realtime cfg_edges [$];

task record_edges();
  fork
    while (recording_edges) begin
      @(posedge vif.clk_core);
      core_edges.push_back($realtime);
    end
    while (recording_edges) begin
      @(posedge vif.clk_cfg);
      cfg_edges.push_back($realtime);
    end
  join_none
endtask

task transfer_timing();
  realtime raise_times [$];
  realtime ack_times [$];
  logic [31:0] rdata;
  bit acked;
  bit write_kind;
  realtime ready;
  realtime take;
  realtime acknowledge_rise;
  realtime acknowledge_fall;
  realtime reg_ack_edge;
  realtime expected;
  int mismatches;
  int shortest;
  int longest;
  int cycles;

  // Idle port, then every edge of both clocks recorded
  cfg_cycles(20);
  core_edges.delete();
  cfg_edges.delete();
  recording_edges = 1'b1;
  record_edges();
  for (int k = 0; k < TIMING_TRANSFERS; k++) begin
    if (chance(20))
      cfg_cycles(random_range(1, 3));
    write_kind = chance(30);
    host.transfer(write_kind, write_kind ? reserved[random_range(0, reserved.size() - 1)] : ADDR_PARAMS,
                  $urandom(), rdata, acked);
    raise_times.push_back(host.raise_time);
    ack_times.push_back(acked ? host.ack_time : -1.0);
  end
  cfg_cycles(20);
  recording_edges = 1'b0;

  // The host sees reg_ack at the edge after the one that raised it
  ready = 0.0;
  mismatches = 0;
  shortest = 1000;
  longest = 0;
  foreach (raise_times[k]) begin
    take = edge_after(cfg_edges, raise_times[k], 1);
    if (take < ready)
      take = ready;
    acknowledge_rise = edge_after(core_edges, take, 5);
    reg_ack_edge = edge_after(cfg_edges, acknowledge_rise, 3);
    expected = edge_after(cfg_edges, reg_ack_edge, 1);
    if (ack_times[k] != expected) begin
      mismatches++;
      if (mismatches <= 5)
        fail($sformatf("transfer timing: transfer %0d raised at %0.2f ns saw reg_ack at %0.2f ns, the edge counts give %0.2f ns",
                       k, raise_times[k], ack_times[k], expected));
    end
    if (k > 0) begin
      cycles = int'((ack_times[k] - ack_times[k - 1]) / CFG_PERIOD);
      if (raise_times[k] < ack_times[k - 1] + 1.5 * CFG_PERIOD) begin
        shortest = cycles < shortest ? cycles : shortest;
        longest = cycles > longest ? cycles : longest;
      end
    end
    acknowledge_fall = edge_after(core_edges, reg_ack_edge, 3);
    ready = edge_after(cfg_edges, acknowledge_fall, 4);
  end
  $display("transfer timing: %0d transfers, %0d off the edge counts, back to back every %0d to %0d clk_cfg cycles",
           TIMING_TRANSFERS, mismatches, shortest, longest);
endtask

task test_regport();
  font_image_t font;
  logic [11:0] address;
  bit written [logic [11:0]];

  // RESET VALUES
  check_all_registers("reset values");
  foreach (unlisted[i])
    check_read(unlisted[i], "unlisted register");

  // STAGING READ-BACK
  write_all_registers(1'b1);
  check_all_registers("all ones");
  write_all_registers(1'b0);
  check_all_registers("random values");
  write_all_registers(1'b0, 1'b1);
  check_all_registers("random values, written in descending order");
  foreach (unlisted[i])
    write(unlisted[i], 32'hffff_ffff);
  foreach (unlisted[i])
    check_read(unlisted[i], "unlisted register after a write");
  check_all_registers("after writes to unlisted registers");

  // FONT AND FILL BANK
  random_font(font, 0);
  write_font(font);
  for (int address_index = 0; address_index < FONT_WORDS; address_index++)
    check_read(ADDR_FONT + 12'(address_index), "font read-back");
  for (int k = 0; k < 64; k++) begin
    address = ADDR_FILL + 12'(k < 4 ? (k < 2 ? k : 1020 + k) : random_range(0, 1023));
    write(address, $urandom());
    written[address] = 1'b1;
  end
  foreach (written[written_address])
    check_read(written_address, "fill bank read-back");

  // RESERVED REGION
  foreach (reserved[i])
    write(reserved[i], $urandom());
  foreach (reserved[i])
    check_read(reserved[i], "reserved region");
  check_read(ADDR_FONT, "font after reserved writes");
  check_read(ADDR_FONT + 12'h001, "font after reserved writes");
  check_read(ADDR_FONT + 12'h1ef, "font after reserved writes");
  check_read(ADDR_FONT + 12'h3ff, "font after reserved writes");
  check_read(ADDR_FILL, "fill bank after reserved writes");
  check_read(ADDR_FILL + 12'h001, "fill bank after reserved writes");
  check_all_registers("after reserved writes");
  held_requests();

  // STATUS: CORE_RESET AND COMMIT_REFUSED
  write(ADDR_STATUS, 32'd0);
  check_status(32'h0000_3f0f, 32'd0, "STATUS written with zero");
  commit();
  check_status(32'h0000_3f0f, 32'd1 << COMMIT_REFUSED, "commit while core_reset is set");
  write(ADDR_STATUS, 32'h0000_000f);
  check_status(32'h0000_3f0f, 32'd1 << COMMIT_REFUSED, "STATUS written in its plain bits");
  clear_status(32'd1 << COMMIT_REFUSED);
  check_status(32'h0000_3f0f, 32'd0, "commit_refused cleared alone");
  clear_core_reset();
  check_status(32'h0000_3f0f, 32'd0, "core_reset cleared");

  // SWEEPS AROUND THE FRAME START
  load_two_lists();
  pending_writes();
  commit_sweep();
  write_sweep();

  // STATUS: OVERRUN, LIST_ERROR AND WRITE_REFUSED TOGETHER
  sticky_bits();

  // FONT WHILE DRAWING
  font_while_drawing();

  // TRANSFER TIMING
  transfer_timing();
  check_status(32'h0000_3f0f, 32'd0, "register port end");
endtask
