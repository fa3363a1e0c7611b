// Run errors: lists that end in an error, and frame starts during a list.

// A frame start while the list is drawn aborts it: the steps before agree
// with the model, dac_valid falls within 8 cycles, overrun is set and a
// pending commit waits for the next frame start.
task abort_frame(string what, int after_steps, bit commit_while_drawing = 1'b0);
  step_t stream [$];
  bit list_error;
  bit done;
  logic [31:0] flags;
  logic [31:0] expected;
  int waited;

  predict(stream, list_error);
  if (stream.size() < after_steps + 400)
    fail($sformatf("bench: %s: list of %0d cycles is too short to abort", what, stream.size()));
  monitor.arm(stream);
  pulse_frame_sync();
  waited = 0;
  while (monitor.index < after_steps && !monitor.finished && waited < START_LIMIT + after_steps) begin
    @(posedge vif.clk_core);
    waited++;
  end
  if (commit_while_drawing)
    commit();
  if (monitor.finished || monitor.index < after_steps)
    fail($sformatf("%s: the list was not being drawn at the second frame start", what));
  pulse_frame_sync();
  monitor.wait_finished(START_LIMIT, done);
  if (!done || !monitor.aborted)
    fail($sformatf("%s: no abort seen", what));
  wait_busy_clear(what);
  monitor.close_frame();
  $display("%s: aborted after %0d of %0d cycles", what, monitor.index, stream.size());

  read_status(flags);
  expected = image.status_flags();
  expected[OVERRUN] = 1'b1;
  if ((flags & 32'h0000_020f) !== (expected & 32'h0000_020f))
    fail($sformatf("%s: STATUS 0x%08h after the abort, expected 0x%08h in bits 0x20f", what, flags,
                   expected));
endtask

task early_abort();
  step_t stream [$];
  bit list_error;
  logic [31:0] flags;

  predict(stream, list_error);
  monitor.arm(stream);
  @(posedge vif.clk_core);
  #1;
  vif.frame_sync = 1'b1;
  core_cycles(1);
  #1;
  vif.frame_sync = 1'b0;
  core_cycles(1);
  #1;
  vif.frame_sync = 1'b1;
  core_cycles(1);
  #1;
  vif.frame_sync = 1'b0;
  core_cycles(START_LIMIT / 4);
  wait_busy_clear("frame start before the first step");
  monitor.close_frame();
  if (!monitor.aborted)
    fail("frame start before the first step: the list was not aborted");
  read_status(flags);
  if (!flags[OVERRUN])
    fail($sformatf("frame start before the first step: STATUS 0x%08h without overrun", flags));
  clear_status(32'd1 << OVERRUN);
  draw("list after an early abort");
endtask

task test_errors();
  font_image_t font;
  list_builder list;
  step_t stream [$];
  int sweeps [$] = '{1025, -1025, 2047, -2048};
  int x;

  clear_core_reset();
  write_set(plain_set(0));
  random_font(font, 0);
  for (int address = 1000; address < FONT_WORDS; address++)
    font[address] = font_stroke(1'b1, random_range(-127, 127), random_range(-127, 127));
  font[7'h41] = font_directory(1000, 63);
  font[7'h42] = font_directory(128, 63);
  font[7'h43] = font_directory(1023, 63);
  write_font(font);

  // ILLEGAL OPCODES
  for (int code = 7; code < 16; code++) begin
    list = new(interval, 0);
    list.attr(1000 + code);
    list.draw(100 + code, 20);
    list.stop({4'(code), 60'(random_bits64())});
    list.draw(0, 0);
    list.finish();
    run_list($sformatf("illegal opcode %0d", code), list, stream);
    if (!model.list_error)
      fail($sformatf("bench: the model finds no error in opcode %0d", code));
  end

  // CHAR WITH BIT 7
  list = new(interval, 0);
  list.font = image.font;
  list.attr(1500);
  list.character(5);
  list.character(8'h80 | 8'd5);
  list.draw(300, 300);
  list.finish();
  run_list("CHAR with code bit 7", list, stream);
  if (!model.list_error)
    fail("bench: the model finds no error in a CHAR with bit 7");

  // ARC SWEEP OUT OF RANGE
  foreach (sweeps[i]) begin
    list = new(interval, 0);
    list.attr(1700);
    list.draw(50, 50);
    list.arc(100, 0, sweeps[i] > 0 ? 1024 : -1024);
    list.arc(200, 0, sweeps[i]);
    list.draw(0, 0);
    list.finish();
    run_list($sformatf("ARC sweep %0d", sweeps[i]), list, stream);
    if (!model.list_error)
      fail($sformatf("bench: the model finds no error in sweep %0d", sweeps[i]));
  end

  // UNTERMINATED LIST
  // 512 entries without END; entry 511 is a vector and is drawn.
  list = new(interval, 0);
  list.attr(2200);
  x = 0;
  while (list.entries.size() < LIST_ENTRIES) begin
    if (list.entries.size() % 2 == 0 || list.entries.size() == LIST_ENTRIES - 1) begin
      x = x == 0 ? 12 : 0;
      list.draw(x, list.entries.size());
    end else begin
      list.attr(list.entries.size() * 8);
    end
  end
  run_list("512 entries without END", list, stream);
  if (!model.list_error)
    fail("bench: the model finds no error in an unterminated list");
  check_end_points("512 entries without END", list, monitor.observed);

  // RUNAWAY GLYPHS
  // 63 strokes each; glyph 0x41 and 0x43 wrap past word 1023 into the
  // directory, which is drawn as strokes.
  list = new(interval, 0);
  list.font = image.font;
  list.attr(2500);
  list.set_matrix(64, 0, 0, 64);
  list.character(8'h41);
  list.character(8'h42);
  list.character(8'h43);
  list.draw(0, 0);
  list.finish();
  run_list("runaway glyphs", list, stream);
  if (model.list_error)
    fail("bench: the model finds an error in the runaway glyphs");

  // OVERRUN
  list = new(interval, 0);
  list.attr(1200);
  for (int k = 0; k < 12; k++)
    list.draw(k % 2 == 0 ? 256 : 0, k);
  list.finish();
  write_list(list.entries);
  commit();
  draw("long list");
  list = new(interval, 0);
  list.attr(3000);
  list.draw(-300, -300);
  list.finish();
  write_list(list.entries);
  abort_frame("frame start while drawing", 300, 1'b1);
  clear_status(32'd1 << OVERRUN);
  draw("list committed during the aborted frame");

  // A second frame start before the first step also finds the list busy
  early_abort();
  check_status(32'h0000_3f0f, 32'd0, "errors end");
endtask
