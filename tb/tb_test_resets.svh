// Runs reset_core, reset_cfg and reset_both, each reset at its minimum length.

localparam int RESET_POSITIONS = 30;   // reset positions across one transfer
localparam real RESET_STEP = 6.7;      // ns between positions, prime to both periods
localparam real RESET_LEAD = 0.1;      // ns from the request to the first position
localparam real TAKEN_NS = 20.0;       // the port has taken a request this long after it rose
localparam logic [31:0] COEF_READ_VALUE = 32'h00_1357;

typedef enum int {FONT_WRITE, FONT_READ, REGISTER_WRITE, REGISTER_READ, FILL_WRITE} transfer_kind_t;

// Words whose contents the sweep knows: the whole font, and 64 fill words
logic [11:0] fill_words [$];

function string kind_name(transfer_kind_t kind);
  case (kind)
    FONT_WRITE: return "font write";
    FONT_READ: return "font read";
    REGISTER_WRITE: return "register write";
    REGISTER_READ: return "register read";
    default: return "fill bank write";
  endcase
endfunction

task check_neighbours(logic [11:0] address, string what);
  logic [11:0] region;
  region = address & 12'hc00;
  check_read(region | ((address ^ 12'h001) & 12'h3ff), what);
  check_read(region | ((address ^ 12'h002) & 12'h3ff), what);
  check_read(region | ((address ^ 12'h010) & 12'h3ff), what);
  check_read(region | ((address ^ 12'h100) & 12'h3ff), what);
  check_read(region | ((address ^ 12'h200) & 12'h3ff), what);
endtask

// The first access after the reset, raised in the first clk_cfg cycle in
// which rst_cfg_n or rst_core_n is high again; served normally.
task first_access(bit core, string what);
  logic [31:0] flags;
  bit acked;
  host.transfer(1'b0, ADDR_STATUS, '0, flags, acked);
  if (!acked)
    fail($sformatf("%s: first access after the reset not acknowledged", what));
  else if (flags[CORE_RESET] !== (core ? 1'b1 : image.core_reset) || flags[UNDERRUN] !== 1'b0
           || flags[COMMIT_PENDING] !== image.commit_pending)
    fail($sformatf("%s: first access after the reset read STATUS 0x%08h", what, flags));
endtask

task reset_in_transfer(bit core, bit cfg, transfer_kind_t kind, int position);
  string what;
  logic [11:0] address;
  logic [31:0] old_value;
  logic [31:0] value;
  logic [31:0] rdata;
  logic [31:0] data;
  bit write_kind;
  bit acked;
  bit ack_first;
  bit first_done;
  bit allowed;
  bit taken;
  logic [31:0] status_mask;
  realtime ack_time;

  what = $sformatf("%s reset at %0.1f ns into a %s", core && cfg ? "both" : core ? "core" : "cfg",
                   position * RESET_STEP, kind_name(kind));

  // TARGET
  case (kind)
    FONT_WRITE, FONT_READ: address = ADDR_FONT + 12'(random_range(0, 1023));
    REGISTER_WRITE: address = ADDR_COEF_X + 12'(random_range(0, 9));
    REGISTER_READ: begin
      address = ADDR_COEF_X + 12'd1;
      if (image.read(address) !== COEF_READ_VALUE)
        write(address, COEF_READ_VALUE);
    end
    default: address = fill_words[random_range(0, fill_words.size() - 1)];
  endcase
  write_kind = kind == FONT_WRITE || kind == REGISTER_WRITE || kind == FILL_WRITE;
  status_mask = core ? 32'h0000_3f0f : 32'h0000_3f0b;
  old_value = image.read(address);
  value = kind == REGISTER_WRITE ? {8'd0, 24'($urandom())} : $urandom();

  // TRANSFER AND RESET
  first_done = 1'b0;
  @(posedge vif.clk_cfg);
  fork
    begin
      host.transfer(write_kind, address, value, rdata, acked);
      ack_time = host.ack_time;
    end
    begin
      @(posedge vif.clk_cfg);
      #(host.DRIVE_DELAY + RESET_LEAD + position * RESET_STEP);
      pulse_reset(core, cfg, RESET_NS);
      if (!host.request_open) begin
        first_access(core, what);
        first_done = 1'b1;
      end
    end
  join
  ack_first = acked && ack_time < reset_time;
  taken = position * RESET_STEP >= TAKEN_NS;

  // A transfer that the port had taken is ended by a core reset alone,
  // with reg_ack before the reset is over and never served afterwards.
  if (core && !cfg && taken && acked && !ack_first && ack_time > release_time)
    fail($sformatf("%s: reg_ack at %0t, after the reset ended at %0t", what, ack_time, release_time));

  // OUTCOME
  if (core && !cfg && !acked)
    fail($sformatf("%s: transfer ended without reg_ack", what));
  if (!write_kind && acked) begin
    if (kind == FONT_READ)
      allowed = rdata === old_value || (core && !cfg && !ack_first && rdata === 32'd0);
    else
      allowed = rdata === old_value
                || (core && !cfg && !ack_first && (rdata === 32'd0 || (!taken && rdata === 32'h0040_0000)));
    if (!allowed)
      fail($sformatf("%s: read 0x%08h, word holds 0x%08h", what, rdata, old_value));
  end
  if (write_kind) begin
    read(address, data);
    if (kind == REGISTER_WRITE && core) begin
      if (data !== image.read(address) && !(data === value && !taken && ack_time > release_time))
        fail($sformatf("%s: register reads 0x%08h after the core reset", what, data));
    end else begin
      if (data !== old_value && data !== value)
        fail($sformatf("%s: word reads 0x%08h, neither the old 0x%08h nor the written 0x%08h", what, data,
                       old_value, value));
      if (ack_first && data !== value)
        fail($sformatf("%s: write acknowledged before the reset was lost", what));
    end
    if (data === value)
      void'(image.write(address, value));
    check_neighbours(address, what);
  end
  if (!first_done)
    first_access(core, what);
  check_status(status_mask, 32'd0, what);
endtask

// A request raised while the core is in reset waits for its end and is
// then served normally.
task request_in_core_reset(int delay_cycles, bit write_kind);
  string what;
  logic [11:0] address;
  logic [31:0] value;
  logic [31:0] rdata;
  bit acked;
  realtime ack_time;

  what = $sformatf("%s raised %0d clk_cfg cycles into a core reset", write_kind ? "font write" : "read",
                   delay_cycles);
  write(ADDR_COEF_X + 12'd1, COEF_READ_VALUE);
  address = write_kind ? ADDR_FONT + 12'(random_range(0, 1023)) : ADDR_COEF_X + 12'd1;
  value = $urandom();
  fork
    pulse_reset(1'b1, 1'b0, RESET_NS);
    begin
      cfg_cycles(delay_cycles);
      host.transfer(write_kind, address, value, rdata, acked);
      ack_time = host.ack_time;
    end
  join
  if (!acked)
    fail($sformatf("%s: no reg_ack", what));
  if (ack_time < release_time)
    fail($sformatf("%s: acknowledged at %0t, before the reset ended", what, ack_time));
  if (write_kind) begin
    void'(image.write(address, value));
    check_read(address, what);
  end else if (rdata !== 32'h0040_0000) begin
    fail($sformatf("%s: read 0x%08h, expected the reset value 0x00400000", what, rdata));
  end
endtask

// Long list without characters, drawn while the resets hit
function list_builder long_list(int vectors);
  list_builder list;
  list = new(interval, 0);
  list.attr(2600);
  for (int k = 0; k < vectors; k++)
    list.draw(near(list.point_x, 500), near(list.point_y, 500));
  list.finish();
  return list;
endfunction

// Frames drawn back to back without host accesses, while the host is busy
// with the reset sweep
bit background_stop = 1'b0;
int background_frames = 0;

task background_drawing();
  step_t stream [$];
  bit list_error;
  bit done;
  while (!background_stop) begin
    predict(stream, list_error);
    monitor.arm(stream);
    pulse_frame_sync();
    monitor.wait_finished(stream.size() + START_LIMIT, done);
    if (!done)
      fail("background list not finished");
    core_cycles(200);
    monitor.close_frame();
    background_frames++;
  end
endtask

task test_resets(bit core, bit cfg);
  font_image_t font;
  list_builder list;
  list_builder cut;
  step_t stream [$];
  bit list_error;
  logic [11:0] address;
  int steps;
  string name;

  name = core && cfg ? "both resets" : core ? "core reset" : "cfg reset";
  random_font(font, 0);
  write_font(font);
  write_set(plain_set(0));

  // RESET IN THE MIDDLE OF A LIST
  clear_core_reset();
  list = long_list(20);
  write_list(list.entries);
  commit();
  draw_frame($sformatf("%s, list before the reset", name), stream);
  if (core) begin
    // The frame cut by the reset draws one vector of 118 chords. The chord
    // setup still holds most of them when the reset comes, and the list
    // after the reset starts long before they could have drained.
    cut = new(interval, 0);
    cut.attr(2600);
    cut.draw(30000, -40);
    cut.finish();
    write_list(cut.entries);
    commit();
    predict(stream, list_error);
    monitor.arm(stream);
    pulse_frame_sync();
    while (monitor.index < 500)
      @(posedge vif.clk_core);
    fork
      pulse_reset(1'b1, cfg, RESET_NS);
      begin
        @(posedge vif.rst_core_n);
        first_access(1'b1, $sformatf("%s in the middle of a list", name));
      end
    join
    steps = monitor.observed.size();
    monitor.close_frame();
    $display("%s: list cut after %0d of %0d cycles", name, steps, stream.size());
    check_status(32'h0000_3f0f, 32'd0, $sformatf("%s in the middle of a list", name));

    // Nothing is drawn until the host clears core_reset, reloads and commits
    monitor.arm_nothing();
    pulse_frame_sync();
    wait_list_end(0, 0, $sformatf("frame start after a %s", name));
    clear_core_reset();
    write_set(plain_set(0));
    write_list(list.entries);
    commit();
    draw($sformatf("%s, list after the reset", name));
  end else begin
    // The core goes on drawing through resets of the port
    fork
      background_drawing();
      begin
        repeat (4) begin
          steps = random_range(100, 2000);
          while (monitor.index < steps)
            @(posedge vif.clk_core);
          fork
            pulse_reset(1'b0, 1'b1, RESET_NS);
            begin
              @(posedge vif.rst_cfg_n);
              first_access(1'b0, "cfg reset in the middle of a list");
            end
          join
        end
        background_stop = 1'b1;
      end
    join
    wait_busy_clear(name);
    check_status(32'h0000_3f0f, 32'd0, $sformatf("%s in the middle of a list", name));
  end

  // RESET IN EVERY PHASE OF A TRANSFER
  // A cfg reset runs while lists are drawn. A core reset stops drawing, so
  // its sweep runs without a list, after a reset that makes bank A active
  // as every reset of the sweep leaves it.
  if (core)
    pulse_reset(1'b1, 1'b0, RESET_NS);
  for (int k = 0; k < 64; k++) begin
    address = ADDR_FILL + 12'(random_range(0, 1023));
    write(address, $urandom());
    fill_words.push_back(address);
  end
  background_stop = 1'b0;
  background_frames = 0;
  fork
    begin
      if (!core)
        background_drawing();
    end
    begin
      for (int position = 0; position < RESET_POSITIONS; position++)
        for (int kind = FONT_WRITE; kind <= FILL_WRITE; kind++)
          reset_in_transfer(core, cfg, transfer_kind_t'(kind), position);
      background_stop = 1'b1;
    end
  join
  $display("%s: %0d transfers cut, %0d lists drawn meanwhile", name, RESET_POSITIONS * 5, background_frames);

  // REQUEST RAISED DURING A CORE RESET
  if (core && !cfg)
    for (int delay = 4; delay < 14; delay++)
      request_in_core_reset(delay, delay % 2 == 1);

  wait_busy_clear(name);
  check_status(32'h0000_3f0f, 32'd0, $sformatf("%s end", name));
  if (core)
    clear_core_reset();
endtask
