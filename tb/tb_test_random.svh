// Run random: random fonts, warps, gain tables and lists of every entry type.

localparam int RANDOM_BUDGET = 14000;

task random_frame(string what, int offset_range);
  config_set_t set;
  list_builder list;
  step_t stream [$];

  set = random_set(offset_range, 1 << 19, 7);
  write_set(set);
  list = new(interval, set.step_shift, 1'b1);
  list.font = image.font;
  random_list(list, RANDOM_BUDGET, 12, 12);
  write_list(list.entries);
  commit();
  draw_frame(what, stream);
  if (stream.size() != list.cycles)
    fail($sformatf("%s: model stream of %0d cycles, chord rule gives %0d", what, stream.size(),
                   list.cycles));
  $display("%s: %0d entries, %0d chords, %0d cycles, %0d dwell, step shift %0d, error %0.3f LSB",
           what, list.entries.size(), model.chords.size(), stream.size(), list.dwell_cycles,
           set.step_shift, model.max_error_lsb());
endtask

task test_random();
  font_image_t font;

  clear_core_reset();
  random_font(font, 3);
  write_font(font);

  random_frame("random frame 1", 1 << 20);
  random_frame("random frame 2", 1 << 21);
  draw("random frame 2 again");
  // The warp origin moves far enough to run vectors off the field
  random_frame("random frame 3, off the field", (1 << 23) - 1);
  check_status(32'h0000_3f0f, 32'd0, "random end");
endtask
