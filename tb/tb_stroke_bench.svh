// Testbench sequences in terms of the host image and the model.
class stroke_bench;

  localparam real CFG_PERIOD = 20.0;
  localparam real RESET_NS = 320.0;      // minimum reset length, 16 clk_cfg cycles
  localparam int START_LIMIT = 4000;     // cycles from frame start to the first step
  localparam int BUSY_LIMIT = 200;       // STATUS reads waiting for busy to clear

  virtual tb_stroke_if vif;
  host_port host;
  dac_monitor monitor;
  chip_image image;
  stroke_model model;
  string test_name;
  int errors;
  int setup_multipliers;
  int interval;
  real core_period;
  real error_bound;

  function new(virtual tb_stroke_if vif, string test_name, real core_period);
    this.vif = vif;
    this.test_name = test_name;
    this.core_period = core_period;
    errors = 0;
    error_bound = ERROR_BOUND_LSB;
    setup_multipliers = 2;
    interval = 40;
    host = new(vif);
    monitor = new(vif);
  endfunction

  // CHECKS AND MESSAGES
  function void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  function int total_errors();
    return errors + host.errors + monitor.errors + vif.assertion_errors;
  endfunction

  task finish_bench();
    #100;
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, host %0d, monitor %0d, assertions %0d)", total_errors(),
               errors, host.errors, monitor.errors, vif.assertion_errors);
    end
    $finish;
  endtask

  task core_cycles(int count);
    repeat (count)
      @(posedge vif.clk_core);
  endtask

  task cfg_cycles(int count);
    repeat (count)
      @(posedge vif.clk_cfg);
  endtask

  // REGISTER ACCESS
  task write(logic [11:0] address, logic [31:0] data);
    host.write(address, data);
    void'(image.write(address, data));
  endtask

  task read(logic [11:0] address, output logic [31:0] data);
    host.read(address, data);
    if (address == ADDR_STATUS && data[UNDERRUN] !== 1'b0)
      fail($sformatf("STATUS underrun set at %0t", $realtime));
  endtask

  // Words that the bench never wrote are read but not judged
  task check_read(logic [11:0] address, string what);
    logic [31:0] data;
    logic [31:0] expected;
    expected = image.read(address);
    read(address, data);
    if (image.known(address) && data !== expected)
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task read_status(output logic [31:0] flags);
    read(ADDR_STATUS, flags);
    if ((flags & ~32'h0000_3f0f) !== 32'd0)
      fail($sformatf("STATUS 0x%08h has unused bits set", flags));
  endtask

  // Compares the bits in mask with the image and with the given sticky bits
  task check_status(logic [31:0] mask, logic [31:0] sticky, string what);
    logic [31:0] flags;
    logic [31:0] expected;
    read_status(flags);
    expected = image.status_flags() | sticky;
    if ((flags & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h in bits 0x%08h", what, flags, expected, mask));
  endtask

  task clear_status(logic [31:0] bits);
    write(ADDR_STATUS, bits);
  endtask

  // LOADING
  task write_list(entry_queue_t entries, int first = 0);
    foreach (entries[i]) begin
      write(ADDR_FILL + 12'(2 * (first + i)), entries[i][31:0]);
      write(ADDR_FILL + 12'(2 * (first + i) + 1), entries[i][63:32]);
    end
  endtask

  task write_font(font_image_t font);
    for (int address = 0; address < FONT_WORDS; address++)
      write(ADDR_FONT + 12'(address), font[address]);
  endtask

  task write_set(config_set_t set);
    write(ADDR_STEP_SHIFT, 32'(set.step_shift));
    write(ADDR_DWELL, 32'(set.dwell));
    for (int k = 0; k < 16; k++)
      write(ADDR_GAIN + 12'(k), 32'(set.gain[k]));
    for (int k = 0; k < 10; k++)
      write(ADDR_COEF_X + 12'(k), 32'(set.coef_x[k]));
    for (int k = 0; k < 10; k++)
      write(ADDR_COEF_Y + 12'(k), 32'(set.coef_y[k]));
  endtask

  task commit();
    write(ADDR_CONTROL, 32'd1);
  endtask

  // FRAMES
  // Only the rising edge counts, so the pulse has a random length
  task pulse_frame_sync();
    @(posedge vif.clk_core);
    #1;
    vif.frame_sync = 1'b1;
    core_cycles(random_range(1, 12));
    #1;
    vif.frame_sync = 1'b0;
  endtask

  // Model of one bank drawn with one set
  function void stream_of(bit bank, config_set_t set, output step_t stream [$], output bit list_error);
    for (int i = 0; i < LIST_ENTRIES; i++)
      model.list_bank[i] = image.bank[bank][i];
    for (int i = 0; i < FONT_WORDS; i++)
      model.font[i] = image.font[i];
    model.coef_x = set.coef_x;
    model.coef_y = set.coef_y;
    model.gain = set.gain;
    model.step_shift = set.step_shift;
    model.dwell = set.dwell;
    model.draw();
    stream = model.stream;
    list_error = model.list_error;
    if (model.warp_in_analysis() && !(model.max_error_lsb() < error_bound))
      fail($sformatf("bench: model error %.4f LSB against real arithmetic, over the error bound of %.2f LSB",
                     model.max_error_lsb(), error_bound));
    foreach (stream[i])
      if ($isunknown(stream[i])) begin
        fail($sformatf("bench: model stream unknown at cycle %0d (unwritten list or font word)", i));
        break;
      end
  endfunction

  // Model of the list that the next frame start draws, from the image
  function void predict(output step_t stream [$], output bit list_error);
    stream.delete();
    list_error = 1'b0;
    if (image.frame_start())
      stream_of(image.active_bank, image.live, stream, list_error);
  endfunction

  task wait_busy_clear(string what);
    logic [31:0] flags;
    for (int k = 0; k < BUSY_LIMIT; k++) begin
      read_status(flags);
      if (!flags[BUSY])
        return;
    end
    fail($sformatf("%s: STATUS busy still set", what));
  endtask

  task wait_list_end(int cycles, int entries, string what);
    bit done;
    if (cycles > 0) begin
      monitor.wait_finished(cycles + START_LIMIT + 4 * entries, done);
      if (!done)
        fail($sformatf("%s: list of %0d cycles not finished", what, cycles));
    end else begin
      core_cycles(100 + 2 * entries);
    end
    wait_busy_clear(what);
    core_cycles(8);
    monitor.close_frame();
  endtask

  // Draws one frame and compares it with the model; returns the stream
  task draw_frame(string what, output step_t stream [$]);
    bit list_error;
    logic [31:0] flags;
    logic [31:0] expected;

    predict(stream, list_error);
    monitor.arm(stream);
    pulse_frame_sync();
    wait_list_end(stream.size(), LIST_ENTRIES, what);

    read_status(flags);
    expected = image.status_flags();
    expected[LIST_ERROR] = list_error;
    if ((flags & 32'h0000_040f) !== (expected & 32'h0000_040f))
      fail($sformatf("%s: STATUS 0x%08h after the list, expected 0x%08h in bits 0x40f", what, flags,
                     expected));
    if (flags[LIST_ERROR])
      clear_status(32'd1 << LIST_ERROR);
  endtask

  task draw(string what);
    step_t stream [$];
    draw_frame(what, stream);
  endtask

  // Compares a recorded stream with a model stream
  function bit same_stream(step_t observed [$], step_t expected [$]);
    if (observed.size() != expected.size())
      return 1'b0;
    foreach (observed[i])
      if (observed[i] !== expected[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // RESETS
  realtime reset_time = 0;
  realtime release_time = 0;

  task pulse_reset(bit core, bit cfg, real length);
    reset_time = $realtime;
    if (core)
      vif.rst_core_n = 1'b0;
    if (cfg)
      vif.rst_cfg_n = 1'b0;
    #(length);
    release_time = $realtime;
    if (core)
      vif.rst_core_n = 1'b1;
    if (cfg)
      vif.rst_cfg_n = 1'b1;
    if (core)
      image.reset_core();
  endtask

  // STARTUP
  task startup();
    logic [31:0] params;

    vif.rst_core_n = 1'b0;
    vif.rst_cfg_n = 1'b0;
    #(RESET_NS);
    host.checks_on = 1'b1;
    vif.rst_core_n = 1'b1;
    vif.rst_cfg_n = 1'b1;

    host.read(ADDR_PARAMS, params);
    setup_multipliers = int'(params[2:0]);
    interval = setup_interval(setup_multipliers);
    if (interval == 0 || params[15:8] != 8'(interval) || params[31:16] != 16'd0 || params[7:3] != 5'd0) begin
      fail($sformatf("PARAMS 0x%08h is not a setup multiplier count and its interval", params));
      if (interval == 0) begin
        setup_multipliers = 2;
        interval = 40;
      end
    end
    $display("setup multipliers %0d, interval %0d", setup_multipliers, interval);
    image = new(setup_multipliers);
    model = new(setup_multipliers);
    check_status(32'h0000_3f0f, 32'd0, "after power-up reset");
  endtask

  task clear_core_reset();
    clear_status(32'd1 << CORE_RESET);
  endtask

  // TESTS
  `include "tb_test_workload.svh"
  `include "tb_test_random.svh"
  `include "tb_test_review.svh"
  `include "tb_test_regport.svh"
  `include "tb_test_resets.svh"
  `include "tb_test_errors.svh"
  `include "tb_test_corners.svh"

  task run();
    host.run();
    monitor.run();
    startup();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "review": test_review();
      "regport": test_regport();
      "reset_core": test_resets(1'b1, 1'b0);
      "reset_cfg": test_resets(1'b0, 1'b1);
      "reset_both": test_resets(1'b1, 1'b1);
      "errors": test_errors();
      "corners": test_corners();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  endtask

endclass
