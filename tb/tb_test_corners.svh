// Run corners: every arc angle, rounding onto half an LSB, gain index boundaries and a long blank run.

localparam int CORNER_INTENSITY = 2400;
localparam int CIRCLE_RADIUS = 32767;
localparam int ZERO_CIRCLES = 300;     // radius-0 full circles, 128 blank cycles each

// Arcs of one unit of sweep on a circle around the origin. An arc that
// starts where the last one ended keeps the centre at the origin, so the
// whole list stays on the field; a MOVE goes to any other start angle.
task arc_angles(string what, int starts [$], int sweep);
  list_builder list;
  step_t stream [$];
  int next_start;

  list = new(interval, 7);
  list.attr(CORNER_INTENSITY);
  next_start = -1;
  foreach (starts[i]) begin
    if (starts[i] != next_start)
      list.move(int'(arc_cos(16'(CIRCLE_RADIUS), 10'(starts[i]))),
                int'(arc_sin(16'(CIRCLE_RADIUS), 10'(starts[i]))));
    list.arc(CIRCLE_RADIUS, starts[i], sweep);
    next_start = (starts[i] + sweep) & 1023;
  end
  list.finish();
  if (list.entries.size() > LIST_ENTRIES)
    fail($sformatf("bench: %s needs %0d entries", what, list.entries.size()));
  run_list(what, list, stream);
  check_end_points(what, list, monitor.observed);
endtask

// Checks that one axis of a vector, stepping one unit a step from first,
// sits exactly on half an LSB at every step, so that it rounds up to the
// next point
task check_half_steps(string what, list_builder list, int segment, bit y_axis, int first, int steps);
  int cycle;
  int actual;

  for (int k = 1; k <= steps; k++) begin
    cycle = list.segment_end[segment] - steps + k;
    if (cycle >= monitor.observed.size()) begin
      fail($sformatf("%s: step %0d missing", what, k));
      break;
    end
    actual = y_axis ? int'(monitor.observed[cycle].y) : int'(monitor.observed[cycle].x);
    if (actual != first + k + 1) begin
      fail($sformatf("%s: step %0d at %0d, expected %0d", what, k, actual, first + k + 1));
      break;
    end
  end
endtask

task test_corners();
  config_set_t set;
  list_builder list;
  step_t stream [$];
  int starts [$];
  int first;

  clear_core_reset();

  // EVERY START AND CHORD ANGLE
  // Three lists on a circle of radius 32767, one arc per start angle. The
  // chord of each arc ends one unit further on, so the chord angles cover
  // the turn as well, both sweep directions included.
  write_set(plain_set(7));
  for (int angle = 1; angle <= 509; angle++)
    starts.push_back(angle);
  arc_angles("start angles 1 to 509, sweep +1", starts, 1);
  starts = '{0};
  for (int angle = 1023; angle >= 516; angle--)
    starts.push_back(angle);
  arc_angles("start angles 0 and 1023 to 516, sweep -1", starts, -1);
  starts.delete();
  for (int angle = 510; angle <= 515; angle++)
    starts.push_back(angle);
  starts.push_back(1023);
  starts.push_back(0);
  arc_angles("start angles 510 to 515, 1023 and 0, sweep +1", starts, 1);

  // POSITIONS ON HALF AN LSB
  // Each axis adds half an LSB and -2^-7 times the square of one input.
  // The truncated product of that term is -2^-32 for an input of 1 to 5
  // and 0 for an input of 0. On the row y = 1 under the first warp every
  // warp value lies 2^-32 below a half, and only the rounding of P0 lifts
  // the steps onto it. On the row y = 0 from x = 0 under the second, f1 - f0
  // is 2^-32 short of one step, and only the rounding of D1 keeps the steps
  // on the half. The columns repeat both for Y. Every step then rounds up.
  set = plain_set(0);
  set.coef_x[A00] = 24'd64;
  set.coef_x[A02] = 24'hffffff;
  set.coef_y[A00] = 24'd64;
  set.coef_y[A20] = 24'hffffff;
  write_set(set);
  list = new(interval, 0);
  list.attr(CORNER_INTENSITY);
  list.move(-100, 1);
  list.draw(100, 1);
  list.move(1, -100);
  list.draw(1, 100);
  list.finish();
  run_list("P0 on half an LSB", list, stream);
  check_half_steps("P0 on half an LSB, row y = 1", list, 1, 1'b0, -100, 200);
  check_half_steps("P0 on half an LSB, column x = 1", list, 3, 1'b1, -100, 200);

  set.coef_x[A02] = 24'd0;
  set.coef_x[A20] = 24'hffffff;
  set.coef_y[A20] = 24'd0;
  set.coef_y[A02] = 24'hffffff;
  write_set(set);
  list = new(interval, 0);
  list.attr(CORNER_INTENSITY);
  list.draw(200, 0);
  list.move(0, 0);
  list.draw(0, 200);
  list.finish();
  run_list("D1 on half an LSB", list, stream);
  check_half_steps("D1 on half an LSB, row y = 0", list, 0, 1'b0, 0, 200);
  check_half_steps("D1 on half an LSB, column x = 0", list, 2, 1'b1, 0, 200);

  // GAIN INDEX BOUNDARIES
  // Under the identity warp D1 is the increment itself. At step shift 3
  // these five vectors put L so close to a boundary of the gain index that
  // one bit more or less of |D1x| or |D1y|, any bit, moves the chord to
  // the next table entry. Every entry has its own gain, below the one at
  // which the chord intensity would saturate.
  set = plain_set(3);
  for (int k = 0; k < 16; k++)
    set.gain[k] = 12'(1024 + 160 * k);
  write_set(set);
  list = new(interval, 3);
  list.attr(1000);
  list.draw(20, 20);
  list.draw(-24, 12);
  list.draw(-19, -1602);
  list.draw(1257, -1593);
  list.draw(969, -1305);
  list.finish();
  run_list("gain index boundaries", list, stream);

  // LONG BLANK RUN
  // Full circles of radius 0 drop all their 128 chords, so the second
  // vector waits 38400 blank cycles and the blank count runs past 2^15.
  write_set(plain_set(0));
  list = new(interval, 0);
  list.attr(CORNER_INTENSITY);
  list.draw(100, 0);
  repeat (ZERO_CIRCLES)
    list.arc(0, random_range(0, 1023), chance(50) ? 1024 : -1024);
  list.draw(100, 100);
  list.finish();
  run_list("long blank run", list, stream);
  first = list.segment_end[0] + 1;
  if (monitor.observed.size() != first + ZERO_CIRCLES * 128 + 100)
    fail($sformatf("long blank run: %0d cycles drawn, expected %0d", monitor.observed.size(),
                   first + ZERO_CIRCLES * 128 + 100));
  for (int i = first; i < first + ZERO_CIRCLES * 128 && i < monitor.observed.size(); i++)
    if (monitor.observed[i] != make_step(100, 0, 0)) begin
      fail($sformatf("long blank run: cycle %0d is not blank at (100, 0)", i));
      break;
    end
  check_status(32'h0000_3f0f, 32'd0, "corners end");
endtask
