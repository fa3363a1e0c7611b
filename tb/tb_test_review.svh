// Run review: directed lists for the failing cases of the design review.

localparam int REVIEW_INTENSITY = 2000;
localparam int REVIEW_DWELL = 96;

function config_set_t plain_set(int step_shift);
  config_set_t set;
  set = reset_set();
  set.gain = flat_gain(1024);
  set.step_shift = 3'(step_shift);
  set.dwell = 8'(REVIEW_DWELL);
  return set;
endfunction

// Each segment of a list under the identity warp and a flat gain of 1 ends
// on its own end point, lit at its own intensity, in the cycle that the
// chord rule gives.
function void check_end_points(string what, list_builder list, step_t stream [$]);
  foreach (list.segment_end[s]) begin
    if (list.segment_end[s] >= stream.size()) begin
      fail($sformatf("%s: segment %0d ends at cycle %0d, past the stream", what, s, list.segment_end[s]));
    end else if (stream[list.segment_end[s]]
                 != make_step(list.segment_x[s], list.segment_y[s], list.segment_lit[s])) begin
      fail($sformatf("%s: segment %0d ends with (%0d, %0d, %0d) in cycle %0d, expected (%0d, %0d, %0d)",
                     what, s, stream[list.segment_end[s]].x, stream[list.segment_end[s]].y,
                     stream[list.segment_end[s]].intensity, list.segment_end[s], list.segment_x[s],
                     list.segment_y[s], list.segment_lit[s]));
    end
  end
endfunction

task run_list(string what, list_builder list, output step_t stream [$]);
  write_list(list.entries);
  commit();
  draw_frame(what, stream);
  if (stream.size() != list.cycles)
    fail($sformatf("%s: model stream of %0d cycles, chord rule gives %0d", what, stream.size(),
                   list.cycles));
endtask

task test_review();
  list_builder list;
  step_t stream [$];
  config_set_t set;
  int lit;
  int dwell;
  int first;
  int changed;
  int count;
  int x;
  int y;

  lit = REVIEW_INTENSITY;
  dwell = (lit * REVIEW_DWELL) >> 8;

  // R6: FRAME START BEFORE ANY COMMIT
  monitor.arm_nothing();
  pulse_frame_sync();
  wait_list_end(0, 0, "frame start before any commit");
  check_status(32'h0000_3f0f, 32'd0, "frame start before any commit");

  // S3: COMMIT REFUSED WHILE CORE_RESET IS SET
  set = plain_set(0);
  write_set(set);
  list = new(interval, 0);
  list.attr(lit);
  list.draw(300, 0);
  list.finish();
  write_list(list.entries);
  commit();
  check_status(32'h0000_3f0f, 32'd1 << COMMIT_REFUSED, "commit while core_reset is set");
  monitor.arm_nothing();
  pulse_frame_sync();
  wait_list_end(0, 0, "frame start after a refused commit");
  check_status(32'h0000_3f0f, 32'd1 << COMMIT_REFUSED, "frame start after a refused commit");
  clear_status((32'd1 << CORE_RESET) | (32'd1 << COMMIT_REFUSED));
  check_status(32'h0000_3f0f, 32'd0, "core_reset and commit_refused cleared");

  // R1: BACK-TO-BACK VECTORS, MOVES AND ARCS
  list = new(interval, 0);
  list.attr(lit);
  list.draw(3 * interval, 0);
  list.move(3 * interval, 1);
  list.draw(3 * interval - (interval - 1), 1);
  list.draw(3 * interval - (interval - 1), 1 + interval);
  list.draw(3 * interval - (interval - 1) + interval + 1, 1 + interval);
  list.move(100, 100);
  list.draw(356, 100);
  list.draw(99, 100);
  list.arc(3000, 0, 40);
  list.move(list.point_x + 2, list.point_y);
  list.arc(100, 512, -64);
  list.draw(list.point_x - 1, list.point_y - 1);
  list.move(list.point_x + 5, list.point_y - 3);
  list.attr(lit / 2);
  list.draw(list.point_x + 700, list.point_y + 20);
  list.move(0, 0);
  list.finish();
  run_list("back-to-back chords", list, stream);
  check_end_points("back-to-back chords", list, monitor.observed);

  // R14: ZERO-LENGTH VECTORS, ZERO SWEEP, FULL CIRCLES
  list = new(interval, 0);
  list.attr(lit);
  list.draw(100, 0);
  list.draw(100, 0);
  list.move(100, 0);
  list.arc(500, 100, 0);
  count = list.chords;
  list.arc(300, 100, 1024);
  if (list.chords - count != 128)
    fail($sformatf("bench: full circle of radius 300 gave %0d chords", list.chords - count));
  x = list.point_x;
  y = list.point_y;
  list.arc(300, 900, -1024);
  if (x != 100 || y != 0 || list.point_x != 100 || list.point_y != 0)
    fail("bench: full circles do not return to their start");
  list.draw(100, 0);
  list.draw(200, 50);
  list.finish();
  run_list("zero-length entries and full circles", list, stream);
  check_end_points("zero-length entries and full circles", list, monitor.observed);

  // R15: STEPS THAT LEAVE THE OUTPUTS UNCHANGED
  // A warp of slope 1/4 moves the beam by a quarter LSB a step, so most
  // steps repeat the previous output. They still count and compare.
  set = plain_set(0);
  set.coef_x[A10] = 24'h100000;
  set.coef_y[A01] = 24'h100000;
  write_set(set);
  list = new(interval, 0);
  list.attr(lit);
  list.draw(2000, 700);
  list.draw(-100, 1300);
  list.finish();
  run_list("steps below one LSB", list, stream);
  changed = 0;
  for (int i = 1; i < monitor.observed.size(); i++)
    if (monitor.observed[i].x != monitor.observed[i - 1].x || monitor.observed[i].y != monitor.observed[i - 1].y)
      changed++;
  $display("steps below one LSB: %0d steps, %0d cycles, %0d changes of position", list.steps,
           stream.size(), changed);
  if (changed >= list.steps / 2)
    fail("steps below one LSB: the warp did not leave outputs unchanged");

  // S1: A CHORD ENTERING FROM OFF SCREEN
  // The warp origin lies at (32868, -32869), so the first vector starts
  // 101 LSB beyond the right edge and falls one LSB a step, and the second
  // rises from below the bottom edge. Both must appear exactly where they
  // cross onto the screen.
  set = plain_set(0);
  set.coef_x[A00] = 24'(32868 * 128);
  set.coef_y[A00] = 24'(-32869 * 128);
  write_set(set);
  list = new(interval, 0);
  list.attr(lit);
  list.draw(-400, 0);
  list.draw(-400, 400);
  list.finish();
  run_list("chords entering from off screen", list, stream);
  for (int k = 1; k <= 400; k++) begin
    x = 32868 - k > 32767 ? 32767 : 32868 - k;
    if (monitor.observed.size() < k || monitor.observed[k - 1] != make_step(x, -32768, lit))
      fail($sformatf("off screen: step %0d of the first vector is not at (%0d, -32768)", k, x));
  end
  first = 400;
  for (int k = 1; k <= 400; k++) begin
    y = -32869 + k < -32768 ? -32768 : -32869 + k;
    if (monitor.observed.size() < first + k || monitor.observed[first + k - 1] != make_step(32468, y, lit))
      fail($sformatf("off screen: step %0d of the second vector is not at (32468, %0d)", k, y));
  end

  // R3: A VECTOR RUNNING OFF THE FIELD
  // The warp adds 1000 to X, so the vector from 31000 to 32767 leaves the
  // field at 31767 and ends at 33767. The output must rise to 32767 and
  // stay there, never wrapping.
  set = plain_set(3);
  set.coef_x[A00] = 24'(1000 * 128);
  write_set(set);
  list = new(interval, 3);
  list.move(31000, 0);
  list.attr(lit);
  list.draw(32767, 0);
  list.finish();
  run_list("vector running off the field", list, stream);
  first = list.segment_end[1] - (1767 + 7) / 8 + 1;
  for (int i = first + 1; i <= list.segment_end[1] && i < monitor.observed.size(); i++)
    if (monitor.observed[i].x < monitor.observed[i - 1].x)
      fail($sformatf("vector running off the field: X falls to %0d in cycle %0d", monitor.observed[i].x, i));
  if (monitor.observed.size() <= list.segment_end[1]
      || monitor.observed[list.segment_end[1]] != make_step(32767, 0, lit))
    fail("vector running off the field: the vector does not end at (32767, 0)");

  // S4: SHORT CHORD AFTER A LONG ONE
  set = plain_set(0);
  write_set(set);
  list = new(interval, 0);
  list.attr(lit);
  list.draw(256, 0);
  list.draw(261, 0);
  list.draw(517, 0);
  list.finish();
  run_list("short chord after a long one", list, stream);
  if (monitor.observed.size() != 512 + interval)
    fail($sformatf("short chord after a long one: %0d cycles, expected %0d", monitor.observed.size(),
                   512 + interval));
  for (int i = 261; i < 256 + interval && i < monitor.observed.size(); i++)
    if (monitor.observed[i] != make_step(261, 0, dwell))
      fail($sformatf("short chord after a long one: cycle %0d is not dwell at x 261", i));

  // S4: 300 ATTR ENTRIES BETWEEN TWO VECTORS
  // After a chord of 2I steps they give 300 blank cycles and no dwell;
  // after a chord of 5 steps, I - 5 dwell cycles come first.
  list = new(interval, 0);
  list.attr(lit);
  list.draw(2 * interval, 0);
  repeat (300)
    list.attr(lit);
  list.draw(2 * interval + 5, 0);
  repeat (150)
    list.attr(lit);
  list.draw(2 * interval + 5, 100);
  list.finish();
  run_list("ATTR entries between vectors", list, stream);
  for (int i = 0; i < 300; i++)
    if (monitor.observed.size() <= 2 * interval + i
        || monitor.observed[2 * interval + i] != make_step(2 * interval, 0, 0))
      fail($sformatf("ATTR entries between vectors: cycle %0d is not blank", 2 * interval + i));
  first = 2 * interval + 300 + 5;
  count = 0;
  for (int i = first; i < first + interval - 5 + 150 && i < monitor.observed.size(); i++)
    if (monitor.observed[i].intensity != 12'd0)
      count++;
  if (count != interval - 5)
    fail($sformatf("ATTR entries between vectors: %0d lit cycles after the short chord, expected %0d",
                   count, interval - 5));

  // BLANKS AROUND THE DRAWN PART
  // Blank cycles before the first chord and after the last are not drawn,
  // and a list without chords draws nothing.
  write(ADDR_FONT + 12'h010, font_directory(300, 0));
  list = new(interval, 0);
  list.font = image.font;
  repeat (60)
    list.attr(lit);
  list.set_matrix(256, 0, 0, 256);
  list.character(8'h10);
  list.draw(0, 0);
  list.move(200, 100);
  list.draw(230, 100);
  repeat (60)
    list.attr(lit);
  list.character(8'h10);
  list.finish();
  run_list("blanks around the drawn part", list, stream);
  if (monitor.observed.size() != 200 + (interval > 30 ? interval : 30))
    fail($sformatf("blanks around the drawn part: %0d cycles drawn, expected %0d", monitor.observed.size(),
                   200 + (interval > 30 ? interval : 30)));
  list = new(interval, 0);
  list.attr(lit);
  list.draw(0, 0);
  list.arc(100, 0, 0);
  list.finish();
  run_list("list without chords", list, stream);

  // R6: FRAME START AFTER A CORE RESET IN THE MIDDLE OF A FILL
  list = new(interval, 0);
  list.attr(lit);
  for (int k = 0; k < 40; k++)
    list.draw(random_range(-2000, 2000), random_range(-2000, 2000));
  list.finish();
  // The fill runs from the end of the list, so the bank keeps the head and
  // END of its previous list when the reset cuts it.
  for (int i = list.entries.size() - 1; i >= 20; i--) begin
    write(ADDR_FILL + 12'(2 * i + 1), list.entries[i][63:32]);
    write(ADDR_FILL + 12'(2 * i), list.entries[i][31:0]);
  end
  pulse_reset(1'b1, 1'b0, RESET_NS);
  check_status(32'h0000_3f0f, 32'd0, "after a core reset in the middle of a fill");
  monitor.arm_nothing();
  pulse_frame_sync();
  wait_list_end(0, 0, "frame start after a core reset");
  commit();
  check_status(32'h0000_3f0f, 32'd1 << COMMIT_REFUSED, "commit after a core reset");
  monitor.arm_nothing();
  pulse_frame_sync();
  wait_list_end(0, 0, "frame start after a refused commit");
  clear_status((32'd1 << CORE_RESET) | (32'd1 << COMMIT_REFUSED));

  // The bank left by the last list is drawn with the reset staging set:
  // identity warp and zero gain, so nothing is lit.
  commit();
  draw_frame("commit with the reset staging set", stream);
  foreach (stream[i])
    if (stream[i].intensity != 12'd0) begin
      fail("commit with the reset staging set: the model draws a lit step");
      break;
    end

  // Reload and draw
  write_set(plain_set(1));
  list = new(interval, 1);
  list.attr(lit);
  for (int k = 0; k < 12; k++)
    list.draw(random_range(-2000, 2000), random_range(-2000, 2000));
  list.finish();
  run_list("reloaded after a core reset", list, stream);
  check_end_points("reloaded after a core reset", list, monitor.observed);

  // ARC RADIUS ABOVE 32767
  // The radius field is unsigned, so 40000 and 65535 are large arcs
  // around a centre far off the field, not small arcs the other way.
  write_set(plain_set(7));
  list = new(interval, 7);
  list.attr(lit);
  list.draw(-1204, -17889);
  list.arc(47528, 253, 106);
  list.move(0, 0);
  list.arc(40000, 0, 24);
  list.move(0, 0);
  list.arc(65535, 700, -16);
  list.finish();
  run_list("arcs of radius above 32767", list, stream);
  check_end_points("arcs of radius above 32767", list, monitor.observed);
  check_status(32'h0000_3f0f, 32'd0, "review end");
endtask
