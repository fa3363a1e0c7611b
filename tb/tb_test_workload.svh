// Run workload: a sustained list without dwell, for throughput and the power windows.

localparam int WORKLOAD_STEPS = 16000;
localparam int IDLE_CYCLES = 4000;

// Every chord has at least I steps, and only the ATTR at the head costs a
// blank cycle, which is not drawn before the first chord.
task workload_list(list_builder list);
  int length;
  int dx;
  int dy;
  int x;
  int y;
  int dwell_before;
  int kind;

  list.attr(3200);
  while (list.steps < WORKLOAD_STEPS) begin
    list.save();
    dwell_before = list.dwell_cycles;
    kind = random_range(0, 99);
    if (kind < 10) begin
      list.arc(random_range(60 * interval, 120 * interval), random_range(0, 1023),
               8 * random_range(1, 24) * (chance(50) ? -1 : 1));
    end else begin
      length = chance(75) ? random_range(interval, 256) : random_range(256 + interval, 512);
      dx = chance(50) ? length : random_range(-length, length);
      dy = dx == length || dx == -length ? random_range(-length, length) : length;
      dx = chance(50) ? -dx : dx;
      dy = chance(50) ? -dy : dy;
      x = list.point_x + dx;
      y = list.point_y + dy;
      if (x > 30000 || x < -30000)
        x = list.point_x - dx;
      if (y > 30000 || y < -30000)
        y = list.point_y - dy;
      if (kind < 20)
        list.move(x, y);
      else
        list.draw(x, y);
    end
    if (list.dwell_cycles != dwell_before || list.blank != 0)
      list.restore();
  end
  list.finish();
endtask

task test_workload();
  config_set_t set;
  list_builder list;
  step_t stream [$];
  bit list_error;
  bit done;
  int steps;
  int matched;
  longint window;
  realtime idle_start;
  realtime idle_end;

  clear_core_reset();
  set = random_set(1 << 20, 1 << 17, 0);
  set.step_shift = 3'd0;
  set.dwell = 8'd128;
  write_set(set);

  list = new(interval, 0);
  workload_list(list);
  write_list(list.entries);
  commit();

  // DRAWING
  predict(stream, list_error);
  steps = 0;
  foreach (model.chords[c])
    steps += model.chords[c].steps;
  if (steps != stream.size() || list.dwell_cycles != 0)
    fail($sformatf("workload: the model draws %0d steps in %0d cycles; the list is not free of dwell",
                   steps, stream.size()));
  if (stream.size() != list.cycles)
    fail($sformatf("workload: model stream of %0d cycles, chord rule gives %0d", stream.size(),
                   list.cycles));
  $display("workload: %0d entries, %0d chords, %0d steps", list.entries.size(), model.chords.size(),
           steps);

  monitor.arm(stream);
  pulse_frame_sync();
  monitor.wait_finished(stream.size() + START_LIMIT, done);
  if (!done)
    fail("workload: list not finished");

  matched = 0;
  for (int i = 0; i < monitor.observed.size() && i < stream.size(); i++)
    if (monitor.observed[i] === stream[i])
      matched++;
  window = monitor.observed.size() > 0 ? monitor.last_cycle - monitor.first_cycle + 1 : 1;
  $display("FIGURE steps_per_kcycle %0d", longint'(matched) * 1000 / window);
  $display("FIGURE full_load_start_ns %0d", longint'(monitor.first_time));
  $display("FIGURE full_load_end_ns %0d", longint'(monitor.last_time));
  if (longint'(matched) * 1000 / window != 1000)
    fail($sformatf("workload: %0d matching steps in %0d cycles", matched, window));

  // IDLE
  // The wait for the next frame start, after the unit gates have closed.
  // The monitor fails any step in it.
  wait_busy_clear("workload");
  monitor.close_frame();
  core_cycles(100);
  idle_start = $realtime;
  for (int k = 0; k < IDLE_CYCLES; k++) begin
    @(posedge vif.clk_core);
    if (vif.dac_valid !== 1'b0)
      fail($sformatf("workload: dac_valid %b in the idle window at %0t", vif.dac_valid, $realtime));
  end
  idle_end = $realtime;
  $display("FIGURE idle_start_ns %0d", longint'(idle_start));
  $display("FIGURE idle_end_ns %0d", longint'(idle_end));

  // The same list again at the next frame start
  draw("workload, second frame");
  check_status(32'h0000_3f0f, 32'd0, "workload end");
endtask
