module model_selftest #(
  parameter real ERROR_BOUND = stroke_model_pkg::ERROR_BOUND_LSB
);

  import stroke_model_pkg::*;

  int passed;
  int failed;
  step_t expected [$];
  logic [63:0] list [$];

  // CHECKS
  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic void check_stream(stroke_model model, string name);
    if (model.stream.size() != expected.size()) begin
      failed++;
      $display("FAIL %s: %0d cycles, expected %0d", name, model.stream.size(), expected.size());
      return;
    end
    foreach (expected[i]) begin
      if (model.stream[i] !== expected[i]) begin
        failed++;
        $display("FAIL %s: cycle %0d is (%0d, %0d, %0d), expected (%0d, %0d, %0d)", name, i,
                 model.stream[i].x, model.stream[i].y, model.stream[i].intensity,
                 expected[i].x, expected[i].y, expected[i].intensity);
        return;
      end
    end
    passed++;
  endfunction

  // EXPECTED STREAMS
  function automatic void expect_step(int x, int y, int intensity);
    step_t step;
    step.x = 16'(x);
    step.y = 16'(y);
    step.intensity = 12'(intensity);
    expected.push_back(step);
  endfunction

  function automatic void expect_repeat(int count, int x, int y, int intensity);
    repeat (count)
      expect_step(x, y, intensity);
  endfunction

  function automatic int rounded(longint position);
    longint value;
    value = (position + (64'sd1 <<< 23)) >>> 24;
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // A straight line under the identity warp, in plain integer
  // arithmetic, so that it is independent of the model's warp evaluation.
  function automatic void expect_line(int x0, int y0, int x1, int y1, int shift, int interval,
                                      int lit, int dwell);
    longint dx;
    longint dy;
    longint length;
    longint steps;
    longint hx;
    longint hy;
    longint px;
    longint py;
    int count;

    dx = longint'(x1) - longint'(x0);
    dy = longint'(y1) - longint'(y0);
    length = (dx < 0 ? -dx : dx) > (dy < 0 ? -dy : dy) ? (dx < 0 ? -dx : dx) : (dy < 0 ? -dy : dy);
    steps = (length + (1 << shift) - 1) >> shift;
    hx = (dx <<< 24) / steps;
    hy = (dy <<< 24) / steps;
    for (longint k = 1; k <= steps; k++) begin
      px = (longint'(x0) <<< 24) + k * hx;
      py = (longint'(y0) <<< 24) + k * hy;
      expect_step(rounded(px), rounded(py), lit);
      count = int'((k - 1) % 256 + 1);
      if (k == steps || count == 256)
        expect_repeat(interval - count, rounded(px), rounded(py), dwell);
    end
  endfunction

  // CASES
  task automatic identity_vector();
    stroke_model model = new(2);

    model.gain = {16{12'd1024}};
    list = {entry_attr(4095), entry_draw(100, 0), entry_end()};
    model.load_list(list);
    model.draw();
    expected = {};
    for (int k = 1; k <= 100; k++)
      expect_step(k, 0, 4095);
    check_stream(model, "identity vector of 100 steps");
    check(model.chord_count == 1 && !model.list_error, "identity vector chord count");
    check(model.chords[0].p_x == 0 && model.chords[0].d1_x == 48'sd16777216
          && model.chords[0].d2_x == 0 && model.chords[0].d3_x == 0, "identity vector differences");
    check(model.max_error_lsb() < 1.0e-9, "identity vector exact");
  endtask

  task automatic long_vector();
    stroke_model model = new(1);

    model.gain = {16{12'd1024}};
    model.dwell = 8'd64;
    list = {entry_attr(4095), entry_draw(300, 0)};
    model.load_list(list);
    model.draw();
    expected = {};
    for (int k = 1; k <= 300; k++)
      expect_step(k, 0, 4095);
    expect_repeat(36, 300, 0, 1023);
    check_stream(model, "300 steps as 256 + 44 with 36 dwell cycles");
    check(model.chord_count == 2 && model.chords[0].steps == 256 && model.chords[1].steps == 44,
          "300 steps in two chords");
    check(model.chords[1].p_x == 48'sd256 <<< 24, "second chord origin");
  endtask

  task automatic short_chord(int setup_multipliers, int interval);
    stroke_model model = new(setup_multipliers);

    model.gain = {16{12'd1024}};
    model.dwell = 8'd128;
    list = {entry_attr(4095), entry_draw(10, 0), entry_end()};
    model.load_list(list);
    model.draw();
    expected = {};
    for (int k = 1; k <= 10; k++)
      expect_step(k, 0, 4095);
    expect_repeat(interval - 10, 10, 0, 2047);
    check_stream(model, $sformatf("10-step chord dwells to I = %0d", interval));
  endtask

  task automatic blank_cycles();
    stroke_model model = new(4);

    model.gain = {16{12'd1024}};
    list = {entry_attr(1000), entry_draw(20, 0),
            entry_attr(2000), entry_matrix(256, 0, 0, 256), entry_move(20, 0), entry_draw(20, 0),
            entry_arc(100, 0, 0), entry_draw(20, 20),
            entry_char(1), entry_draw(0, 20),
            entry_attr(5), entry_attr(6), entry_end()};
    model.font[1] = font_directory(100, 0);
    model.load_list(list);
    model.draw();
    expected = {};
    for (int k = 1; k <= 20; k++)
      expect_step(k, 0, 1000);
    expect_repeat(5, 20, 0, 0);
    for (int k = 1; k <= 20; k++)
      expect_step(20, k, 2000);
    expect_repeat(8, 20, 20, 0);
    for (int k = 1; k <= 20; k++)
      expect_step(20 - k, 20, 2000);
    check_stream(model, "blank cycles of ATTR, MATRIX, dropped segments, zero sweep and CHAR");
    check(model.chords[1].blank == 5 && model.chords[2].blank == 8, "blank counts carried by chords");
  endtask

  task automatic character();
    stroke_model model = new(2);

    model.gain = {16{12'd1024}};
    model.dwell = 8'd128;
    model.font[65] = font_directory(1022, 4);
    model.font[1022] = font_stroke(1'b0, 0, 0);
    model.font[1023] = font_stroke(1'b1, 10, 0);
    model.font[0] = font_stroke(1'b1, 10, -10);
    model.font[1] = font_stroke(1'b0, -10, 0);
    list = {entry_move(50, 50), entry_matrix(300, 20, -20, 300), entry_attr(2000), entry_char(65),
            entry_end()};
    model.load_list(list);
    model.draw();

    check(model.segments.size() == 4, "glyph segments");
    check(model.segments[1].x1 == 62 && model.segments[1].y1 == 49 && model.segments[1].blank == 11
          && model.segments[1].intensity == 2000, "glyph stroke 1 end point and blank");
    check(model.segments[2].x1 == 61 && model.segments[2].y1 == 38, "glyph stroke 2 end point");
    check(model.segments[3].x1 == 38 && model.segments[3].y1 == 51 && model.segments[3].intensity == 0,
          "glyph pen-up stroke end point");

    expected = {};
    for (int k = 1; k <= 50; k++)
      expect_step(k, k, 0);
    expect_repeat(11, 50, 50, 0);
    for (int k = 1; k <= 12; k++)
      expect_step(50 + k, k <= 6 ? 50 : 49, 2000);
    expect_repeat(28, 62, 49, 1000);
    for (int k = 1; k <= 11; k++)
      expect_step(k <= 5 ? 62 : 61, 49 - k, 2000);
    expect_repeat(29, 61, 38, 1000);
    expect_line(61, 38, 38, 51, 0, 40, 0, 0);
    check_stream(model, "glyph with rotation matrix");
  endtask

  task automatic arcs();
    stroke_model model = new(2);
    int cycles;

    model.gain = {16{12'd1024}};
    list = {entry_move(1000, 0), entry_attr(4095), entry_arc(1000, 0, 1024), entry_end()};
    model.load_list(list);
    model.draw();
    check(model.chord_count == 4 + 128 && model.segments.size() == 1 + 128 && !model.list_error,
          "full circle is 128 chords after a move of four");
    check(model.segments[32].x1 == 0 && model.segments[32].y1 == 1000, "quarter turn point");
    check(model.segments[64].x1 == -1000 && model.segments[64].y1 == 0, "half turn point");
    check(model.segments[128].x1 == 1000 && model.segments[128].y1 == 0, "full circle closes");
    cycles = 0;
    foreach (model.chords[c])
      cycles += model.chords[c].blank * (c > 0) + (model.chords[c].steps > 40 ? model.chords[c].steps : 40);
    check(model.stream.size() == cycles, "circle cycle count");
    check(model.stream[$].x == 1000 && model.stream[$].y == 0, "circle ends on its start");

    list = {entry_move(1000, 0), entry_arc(1000, 0, -20), entry_end()};
    model.load_list(list);
    model.draw();
    check(model.segments.size() == 4 && model.segments[3].x1 == 992 && model.segments[3].y1 == -122,
          "clockwise sweep of 20 in three chords");

    list = {entry_move(1000, 0), entry_arc(1000, 0, 1025), entry_draw(0, 0), entry_end()};
    model.load_list(list);
    model.draw();
    check(model.list_error && model.chord_count == 4, "sweep of 1025 ends the list");
  endtask

  task automatic cubic_warp();
    stroke_model model = new(2);

    model.gain = {16{12'd1024}};
    model.step_shift = 3'd7;
    model.coef_x = '0;
    model.coef_y = '0;
    model.coef_x[A00] = 24'(100 * 128);
    model.coef_x[A10] = 24'(30000 * 128);
    model.coef_x[A01] = 24'(1000 * 128);
    model.coef_x[A20] = 24'(2000 * 128);
    model.coef_x[A11] = 24'(-1500 * 128);
    model.coef_x[A02] = 24'(800 * 128);
    model.coef_x[A30] = 24'(3000 * 128);
    model.coef_x[A21] = 24'(-1000 * 128);
    model.coef_x[A12] = 24'(700 * 128);
    model.coef_x[A03] = 24'(-500 * 128);
    model.coef_y[A00] = 24'(-250 * 128 - 77);
    model.coef_y[A10] = 24'(-900 * 128 + 5);
    model.coef_y[A01] = 24'(29000 * 128 + 99);
    model.coef_y[A20] = 24'(-1200 * 128);
    model.coef_y[A11] = 24'(2500 * 128 + 31);
    model.coef_y[A02] = 24'(-1800 * 128);
    model.coef_y[A30] = 24'(600 * 128);
    model.coef_y[A21] = 24'(1100 * 128 - 3);
    model.coef_y[A12] = 24'(-900 * 128);
    model.coef_y[A03] = 24'(2500 * 128 + 1);
    list = {entry_move(-16384, -16384), entry_attr(4095), entry_draw(16384, 16384),
            entry_draw(16384, -16384), entry_draw(-32768, 32767), entry_end()};
    model.load_list(list);
    model.draw();
    check(model.chords[1].steps == 256 && model.chords[2].steps == 256, "cubic warp chords of 256 steps");
    $display("cubic warp: largest error %.4f LSB", model.max_error_lsb());
    check(model.warp_in_analysis(), "cubic warp inside the range of the error analysis");
    check(model.max_error_lsb() < ERROR_BOUND, $sformatf("cubic warp within the error bound of %.2f LSB", ERROR_BOUND));
    check(model.max_error_lsb() > 0.0, "cubic warp error measured");
  endtask

  task automatic random_warps(int count);
    stroke_model model = new(2);
    real worst;

    model.gain = {16{12'd1024}};
    model.step_shift = 3'd7;
    worst = 0.0;
    for (int trial = 0; trial < count; trial++) begin
      // Each weighted coefficient sum stays below 57344 screen units
      for (int k = 0; k < 10; k++) begin
        model.coef_x[k] = 24'(int'($urandom_range(0, 2 ** 20)) - 2 ** 19);
        model.coef_y[k] = 24'(int'($urandom_range(0, 2 ** 20)) - 2 ** 19);
      end
      model.coef_x[A10] = model.coef_x[A10] + 24'h200000;
      model.coef_y[A01] = model.coef_y[A01] + 24'h200000;
      list = {};
      for (int s = 0; s < 12; s++)
        list.push_back(entry_draw(int'($urandom_range(0, 65535)) - 32768, int'($urandom_range(0, 65535)) - 32768));
      model.load_list(list);
      model.draw();
      check(model.warp_in_analysis(), "random warp inside the range of the error analysis");
      if (model.max_error_lsb() > worst)
        worst = model.max_error_lsb();
    end
    $display("random warps: largest error %.4f LSB", worst);
    check(worst < ERROR_BOUND, $sformatf("random warps within the error bound of %.2f LSB", ERROR_BOUND));
  endtask

  task automatic saturation();
    stroke_model model = new(2);

    model.gain = {16{12'd1024}};
    model.coef_x[A00] = 24'(30000 * 128);
    model.coef_y[A00] = 24'(-30000 * 128);
    list = {entry_attr(4095), entry_draw(3000, -3000), entry_end()};
    model.load_list(list);
    model.draw();
    expected = {};
    for (int k = 1; k <= 3000; k++)
      expect_step(30000 + k > 32767 ? 32767 : 30000 + k, -30000 - k < -32768 ? -32768 : -30000 - k, 4095);
    check_stream(model, "output saturation off the field");
    check(model.chord_count == 12 && model.chords[11].steps == 184, "3000 steps in 12 chords");
  endtask

  task automatic half_up();
    stroke_model model = new(2);

    model.gain = {16{12'd1024}};
    list = {entry_draw(50, 100), entry_move(0, 0), entry_draw(-50, -100), entry_end()};
    model.load_list(list);
    model.draw();
    expected = {};
    for (int k = 1; k <= 100; k++)
      expect_step((k + 1) / 2, k, 0);
    for (int k = 1; k <= 100; k++)
      expect_step(50 - k / 2, 100 - k, 0);
    for (int k = 1; k <= 100; k++)
      expect_step(-(k / 2), -k, 0);
    check_stream(model, "half-up rounding of half steps");
  endtask

  task automatic intensity_index();
    stroke_model model = new(2);

    for (int k = 0; k < 16; k++)
      model.gain[k] = 12'(100 * k + 1);
    model.dwell = 8'd200;
    list = {entry_attr(1000), entry_draw(100, 100), entry_attr(4095), entry_draw(200, 100),
            entry_end()};
    model.load_list(list);
    model.draw();
    check(model.chords[0].lit == (1000 * 1201) >> 10, "diagonal step gives index 12");
    check(model.chords[0].dwell == (((1000 * 1201) >> 10) * 200) >> 8, "dwell intensity");
    check(model.chords[1].lit == 12'((4095 * 801) >> 10), "unit step gives index 8");

    model.gain[8] = 12'd4095;
    model.draw();
    check(model.chords[1].lit == 4095, "chord intensity saturates");

    model.gain[8] = 12'd801;
    model.step_shift = 3'd1;
    model.draw();
    check(model.chords[1].lit == 12'((4095 * 801) >> 10), "step of 2 at shift 1 gives index 8");

    model.step_shift = 3'd0;
    model.coef_x[A10] = 24'h600000;
    model.coef_x[A01] = 24'h600000;
    model.draw();
    check(model.chords[0].lit == 12'((1000 * 1501) >> 10), "index limited to 15");
  endtask

  task automatic list_ends();
    stroke_model model = new(2);

    list = {entry_draw(10, 0), 64'h7000_0000_0000_0000, entry_draw(20, 0)};
    model.load_list(list);
    model.draw();
    check(model.list_error && model.chord_count == 1 && model.stream.size() == 40, "illegal opcode ends the list");

    list = {entry_draw(10, 0), entry_char(128 + 1), entry_draw(20, 0)};
    model.load_list(list);
    model.draw();
    check(model.list_error && model.chord_count == 1, "CHAR with bit 7 ends the list");

    list = {};
    repeat (511)
      list.push_back(entry_attr(7));
    list.push_back(entry_draw(5, 0));
    model.load_list(list);
    model.draw();
    check(model.list_error && model.chord_count == 1 && model.stream.size() == 40, "entry 511 executed, then error");

    list[511] = entry_end();
    model.load_list(list);
    model.draw();
    check(!model.list_error && model.chord_count == 0 && model.stream.size() == 0, "END at entry 511");
  endtask

  initial begin
    identity_vector();
    long_vector();
    short_chord(2, 40);
    short_chord(3, 27);
    blank_cycles();
    character();
    arcs();
    cubic_warp();
    random_warps(8);
    saturation();
    half_up();
    intensity_index();
    list_ends();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
