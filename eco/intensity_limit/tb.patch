diff -ruN a/tb/tb_dac_monitor.svh b/tb/tb_dac_monitor.svh
--- a/tb/tb_dac_monitor.svh
+++ b/tb/tb_dac_monitor.svh
@@ -4,6 +4,7 @@
   localparam int ABORT_LIMIT = 8;      // valid cycles after an aborting frame start
   localparam int RESET_LIMIT = 3;      // edges in reset before dac_valid must be low
   localparam int MESSAGE_LIMIT = 20;
+  localparam int TAKE_DELAY = 2;       // detected frame start to the first cycle of a new live set
 
   typedef enum int {IDLE, WAITING, DRAWING, CUTTING} state_t;
 
@@ -14,6 +15,23 @@
   bit armed;
   bit armed_compare;
 
+  // LIVE LIMIT
+  // The bench's image of the live limit changes at the take that follows
+  // the next frame start to open a frame, and never earlier, because the
+  // list that an abort cuts still drives its old intensity until then.
+  logic [11:0] armed_limit;
+  bit limit_armed;
+  logic [11:0] taken_limit;
+  int take_left;
+
+  // TAIL OF A CUT LIST
+  // A frame start can open a frame while the list that an earlier one
+  // aborted still drives dac_valid. Those cycles stay with the cut list.
+  bit tail;
+  step_t tail_expected [$];
+  bit tail_compare;
+  int tail_index;
+
   // CURRENT FRAME
   state_t state;
   step_t expected [$];
@@ -40,6 +58,13 @@
     this.vif = vif;
     armed = 1'b0;
     armed_compare = 1'b0;
+    armed_limit = 12'hfff;
+    limit_armed = 1'b0;
+    taken_limit = 12'hfff;
+    take_left = 0;
+    tail = 1'b0;
+    tail_compare = 1'b0;
+    tail_index = 0;
     state = IDLE;
     compare = 1'b0;
     index = 0;
@@ -89,6 +114,19 @@
     armed_compare = 1'b0;
   endfunction
 
+  // Live limit from the next frame start that takes a commit
+  function void arm_limit(logic [11:0] limit);
+    armed_limit = limit;
+    limit_armed = 1'b1;
+  endfunction
+
+  // A core reset returns the live limit to 0xFFF and drops a pending take
+  function void reset_limit();
+    limit_armed = 1'b0;
+    take_left = 0;
+    vif.intensity_limit = 12'hfff;
+  endfunction
+
   function void close_frame();
     if (state == WAITING)
       state = IDLE;
@@ -138,10 +176,29 @@
     index++;
   endfunction
 
+  function void take_tail_step();
+    step_t actual;
+
+    actual.x = vif.dac_x;
+    actual.y = vif.dac_y;
+    actual.intensity = vif.dac_intensity;
+    if (tail_compare && tail_index < tail_expected.size() && actual !== tail_expected[tail_index])
+      fail($sformatf("cycle %0d of the cut list at %0t: got %s, model %s", tail_index, $realtime,
+                     step_text(actual), step_text(tail_expected[tail_index])));
+    tail_index++;
+  endfunction
+
   // SCOREBOARD
   function void sample();
     cycle++;
 
+    // Take of the live limit
+    if (take_left > 0) begin
+      take_left--;
+      if (take_left == 0)
+        vif.intensity_limit = taken_limit;
+    end
+
     if (!vif.rst_core_n) begin
       reset_edges++;
       if (reset_edges > RESET_LIMIT)
@@ -179,6 +236,18 @@
         finished = 1'b1;
         aborted = 1'b1;
       end else begin
+        // The cut list keeps its remaining valid cycles
+        if (state == CUTTING) begin
+          tail = 1'b1;
+          tail_expected = expected;
+          tail_compare = compare;
+          tail_index = index;
+        end
+        if (limit_armed) begin
+          taken_limit = armed_limit;
+          take_left = TAKE_DELAY;
+          limit_armed = 1'b0;
+        end
         if (armed)
           expected = armed_stream;
         else
@@ -194,6 +263,19 @@
     end
     frame_sync_before = vif.frame_sync === 1'b1;
 
+    // Tail of a cut list after the next frame has opened
+    if (tail && vif.dac_valid === 1'b1) begin
+      if (cut_left == 0)
+        fail($sformatf("dac_valid still high at %0t after an abort", $realtime));
+      else
+        take_tail_step();
+      cut_left--;
+      vif.expected_word = tail_index < tail_expected.size() ? tail_expected[tail_index] : '0;
+      vif.model_check = tail_compare && tail_index < tail_expected.size();
+      return;
+    end
+    tail = 1'b0;
+
     case (state)
       IDLE: begin
         if (vif.dac_valid === 1'b1)
diff -ruN a/tb/tb_stroke_bench.svh b/tb/tb_stroke_bench.svh
--- a/tb/tb_stroke_bench.svh
+++ b/tb/tb_stroke_bench.svh
@@ -11,6 +11,8 @@
   dac_monitor monitor;
   chip_image image;
   stroke_model model;
+  unlimited_model release_model;
+  int release_checks;
   string test_name;
   int errors;
   int setup_multipliers;
@@ -23,6 +25,7 @@
     this.test_name = test_name;
     this.core_period = core_period;
     errors = 0;
+    release_checks = 0;
     error_bound = ERROR_BOUND_LSB;
     setup_multipliers = 2;
     interval = 40;
@@ -116,9 +119,11 @@
       write(ADDR_FONT + 12'(address), font[address]);
   endtask
 
-  task write_set(config_set_t set);
+  task write_set(config_set_t set, bit with_limit = 1'b1);
     write(ADDR_STEP_SHIFT, 32'(set.step_shift));
     write(ADDR_DWELL, 32'(set.dwell));
+    if (with_limit)
+      write(ADDR_INTENSITY_LIMIT, 32'(set.intensity_limit));
     for (int k = 0; k < 16; k++)
       write(ADDR_GAIN + 12'(k), 32'(set.gain[k]));
     for (int k = 0; k < 10; k++)
@@ -142,20 +147,42 @@
     vif.frame_sync = 1'b0;
   endtask
 
-  // Model of one bank drawn with one set
-  function void stream_of(bit bank, config_set_t set, output step_t stream [$], output bit list_error);
+  function void load_model(stroke_model target, bit bank, config_set_t set);
     for (int i = 0; i < LIST_ENTRIES; i++)
-      model.list_bank[i] = image.bank[bank][i];
+      target.list_bank[i] = image.bank[bank][i];
     for (int i = 0; i < FONT_WORDS; i++)
-      model.font[i] = image.font[i];
-    model.coef_x = set.coef_x;
-    model.coef_y = set.coef_y;
-    model.gain = set.gain;
-    model.step_shift = set.step_shift;
-    model.dwell = set.dwell;
+      target.font[i] = image.font[i];
+    target.coef_x = set.coef_x;
+    target.coef_y = set.coef_y;
+    target.gain = set.gain;
+    target.step_shift = set.step_shift;
+    target.dwell = set.dwell;
+    target.intensity_limit = set.intensity_limit;
+  endfunction
+
+  // Model of one bank drawn with one set
+  function void stream_of(bit bank, config_set_t set, output step_t stream [$], output bit list_error);
+    int first;
+
+    load_model(model, bank, set);
     model.draw();
     stream = model.stream;
     list_error = model.list_error;
+
+    // A limit of 0xFFF leaves the stream of release 1.0
+    if (set.intensity_limit == 12'hfff) begin
+      load_model(release_model, bank, set);
+      release_model.draw();
+      release_checks++;
+      if (!same_stream(stream, release_model.stream)) begin
+        first = 0;
+        while (first < stream.size() && first < release_model.stream.size()
+               && stream[first] === release_model.stream[first])
+          first++;
+        fail($sformatf("bench: at limit 0xFFF the model stream differs from release 1.0 in cycle %0d of %0d",
+                       first, stream.size()));
+      end
+    end
     if (model.warp_in_analysis() && !(model.max_error_lsb() < error_bound))
       fail($sformatf("bench: model error %.4f LSB against real arithmetic, over the error bound of %.2f LSB",
                      model.max_error_lsb(), error_bound));
@@ -172,6 +199,7 @@
     list_error = 1'b0;
     if (image.frame_start())
       stream_of(image.active_bank, image.live, stream, list_error);
+    monitor.arm_limit(image.live.intensity_limit);
   endfunction
 
   task wait_busy_clear(string what);
@@ -250,8 +278,10 @@
       vif.rst_core_n = 1'b1;
     if (cfg)
       vif.rst_cfg_n = 1'b1;
-    if (core)
+    if (core) begin
       image.reset_core();
+      monitor.reset_limit();
+    end
   endtask
 
   // STARTUP
@@ -278,6 +308,7 @@
     $display("setup multipliers %0d, interval %0d", setup_multipliers, interval);
     image = new(setup_multipliers);
     model = new(setup_multipliers);
+    release_model = new(setup_multipliers);
     check_status(32'h0000_3f0f, 32'd0, "after power-up reset");
   endtask
 
@@ -293,6 +324,7 @@
   `include "tb_test_resets.svh"
   `include "tb_test_errors.svh"
   `include "tb_test_corners.svh"
+  `include "tb_test_limit.svh"
 
   task run();
     host.run();
diff -ruN a/tb/tb_stroke_if.sv b/tb/tb_stroke_if.sv
--- a/tb/tb_stroke_if.sv
+++ b/tb/tb_stroke_if.sv
@@ -27,6 +27,7 @@
   bit model_check = 1'b0;              // a step of a checked list is due
   bit outputs_known = 1'b0;            // a core reset has acted
   bit quiet = 1'b0;                    // message limit reached
+  logic [11:0] intensity_limit = 12'hfff;  // at or above the live limit
   int assertion_errors = 0;
 
   // CONCURRENT CHECKS
@@ -47,6 +48,13 @@
       $error("outputs (%0d, %0d, %0d) with dac_valid low at %0t", dac_x, dac_y, dac_intensity, $realtime);
     end
 
+  a_intensity_within_limit: assert property (@(negedge clk_core) disable iff (!outputs_known || quiet)
+    dac_valid |-> dac_intensity <= intensity_limit)
+    else begin
+      assertion_errors++;
+      $error("intensity %0d above the live limit %0d at %0t", dac_intensity, intensity_limit, $realtime);
+    end
+
   a_outputs_known: assert property (@(negedge clk_core) disable iff (!outputs_known)
     !$isunknown(dac_valid) && (dac_valid == 1'b0 || !$isunknown({dac_x, dac_y, dac_intensity})))
     else begin
diff -ruN a/tb/tb_stroke_pkg.sv b/tb/tb_stroke_pkg.sv
--- a/tb/tb_stroke_pkg.sv
+++ b/tb/tb_stroke_pkg.sv
@@ -9,6 +9,7 @@
   localparam logic [11:0] ADDR_STEP_SHIFT = 12'h002;
   localparam logic [11:0] ADDR_DWELL = 12'h003;
   localparam logic [11:0] ADDR_PARAMS = 12'h004;
+  localparam logic [11:0] ADDR_INTENSITY_LIMIT = 12'h005;
   localparam logic [11:0] ADDR_GAIN = 12'h010;
   localparam logic [11:0] ADDR_COEF_X = 12'h020;
   localparam logic [11:0] ADDR_COEF_Y = 12'h030;
@@ -41,6 +42,7 @@
     logic [15:0][11:0] gain;
     logic [2:0] step_shift;
     logic [7:0] dwell;
+    logic [11:0] intensity_limit;
   } config_set_t;
 
   typedef logic [63:0] entry_queue_t [$];
@@ -83,6 +85,7 @@
     set = '0;
     set.coef_x[A10] = 24'h400000;
     set.coef_y[A01] = 24'h400000;
+    set.intensity_limit = 12'hfff;
     return set;
   endfunction
 
@@ -141,6 +144,7 @@
       set.gain[k] = 12'(random_range(chance(20) ? 2048 : 256, 4095));
     set.step_shift = 3'(chance(50) ? 0 : random_range(0, max_shift));
     set.dwell = 8'(random_range(0, 255));
+    set.intensity_limit = 12'hfff;
     return set;
   endfunction
 
@@ -165,6 +169,31 @@
     end
   endfunction
 
+  // RELEASE 1.0 MODEL
+  // The intensity formula without the limit term, for the check that a
+  // limit of 0xFFF leaves the stream of release 1.0 as it was
+  class unlimited_model extends stroke_model;
+
+    function new(int setup_multipliers);
+      super.new(setup_multipliers);
+    endfunction
+
+    protected virtual function void set_intensity(ref chord_t chord);
+      wide_t ax;
+      wide_t ay;
+      wide_t length;
+      wide_t index;
+
+      ax = magnitude(wide_t'(chord.d1_x));
+      ay = magnitude(wide_t'(chord.d1_y));
+      length = maximum(ax, ay) + (minimum(ax, ay) >>> 1);
+      index = minimum(15, length >>> (int'(step_shift) + 21));
+      chord.lit = 12'(minimum(4095, (wide_t'(chord.segment_intensity) * wide_t'(gain[index])) >>> 10));
+      chord.dwell = 12'((wide_t'(chord.lit) * wide_t'(dwell)) >>> 8);
+    endfunction
+
+  endclass
+
   // HOST IMAGE OF THE BLOCK
   class chip_image;
 
@@ -203,7 +232,7 @@
     endfunction
 
     static function bit is_staging(logic [11:0] address);
-      return address == ADDR_STEP_SHIFT || address == ADDR_DWELL
+      return address == ADDR_STEP_SHIFT || address == ADDR_DWELL || address == ADDR_INTENSITY_LIMIT
           || (address >= ADDR_GAIN && address < ADDR_GAIN + 16)
           || (address >= ADDR_COEF_X && address < ADDR_COEF_X + 10)
           || (address >= ADDR_COEF_Y && address < ADDR_COEF_Y + 10);
@@ -242,6 +271,8 @@
         staging.step_shift = data[2:0];
       end else if (address == ADDR_DWELL) begin
         staging.dwell = data[7:0];
+      end else if (address == ADDR_INTENSITY_LIMIT) begin
+        staging.intensity_limit = data[11:0];
       end else if (address >= ADDR_GAIN && address < ADDR_GAIN + 16) begin
         staging.gain[address - ADDR_GAIN] = data[11:0];
       end else if (address >= ADDR_COEF_X && address < ADDR_COEF_X + 10) begin
@@ -276,6 +307,8 @@
         return 32'(staging.step_shift);
       if (address == ADDR_DWELL)
         return 32'(staging.dwell);
+      if (address == ADDR_INTENSITY_LIMIT)
+        return 32'(staging.intensity_limit);
       if (address == ADDR_PARAMS)
         return {16'd0, 8'(setup_interval(setup_multipliers)), 5'd0, 3'(setup_multipliers)};
       if (address >= ADDR_GAIN && address < ADDR_GAIN + 16)
diff -ruN a/tb/tb_test_corners.svh b/tb/tb_test_corners.svh
--- a/tb/tb_test_corners.svh
+++ b/tb/tb_test_corners.svh
@@ -1,4 +1,4 @@
-// Run corners: every arc angle, rounding onto half an LSB, gain index boundaries and a long blank run.
+// Run corners: every arc angle, rounding onto half an LSB, gain index boundaries, a long blank run and intensity limit values.
 
 localparam int CORNER_INTENSITY = 2400;
 localparam int CIRCLE_RADIUS = 32767;
@@ -159,5 +159,9 @@
       fail($sformatf("long blank run: cycle %0d is not blank at (100, 0)", i));
       break;
     end
+
+  // INTENSITY LIMIT
+  limit_values();
+  limit_release();
   check_status(32'h0000_3f0f, 32'd0, "corners end");
 endtask
diff -ruN a/tb/tb_test_errors.svh b/tb/tb_test_errors.svh
--- a/tb/tb_test_errors.svh
+++ b/tb/tb_test_errors.svh
@@ -1,4 +1,4 @@
-// Run errors: lists that end in an error, and frame starts during a list.
+// Run errors: lists that end in an error, frame starts during a list, and a limit committed during one.
 
 // A frame start while the list is drawn aborts it: the steps before agree
 // with the model, dac_valid falls within 8 cycles, overrun is set and a
@@ -182,5 +182,11 @@
 
   // A second frame start before the first step also finds the list busy
   early_abort();
+
+  // LIMIT COMMITTED WHILE DRAWING
+  limit_switch(12'd3000, 12'd700, 1'b0);
+  limit_switch(12'd700, 12'hfff, 1'b0);
+  limit_switch(12'd1200, 12'd0, 1'b1);
+  limit_abort_take();
   check_status(32'h0000_3f0f, 32'd0, "errors end");
 endtask
diff -ruN a/tb/tb_test_limit.svh b/tb/tb_test_limit.svh
--- a/tb/tb_test_limit.svh
+++ b/tb/tb_test_limit.svh
@@ -0,0 +1,289 @@
+// Intensity limit phases of the regport, errors and corners runs.
+
+localparam int LIMIT_INTENSITY = 3600;
+
+function int peak_intensity(step_t stream [$]);
+  int peak;
+  peak = 0;
+  foreach (stream[i])
+    if (int'(stream[i].intensity) > peak)
+      peak = int'(stream[i].intensity);
+  return peak;
+endfunction
+
+// The monitor has held every step to the model already. This holds the
+// drawn frame to the limit itself: it is reached where the list asks for
+// more, and never passed.
+function void check_peak(string what, step_t observed [$], int limit, int asked);
+  int expected;
+  expected = asked < limit ? asked : limit;
+  if (peak_intensity(observed) != expected)
+    fail($sformatf("%s: peak intensity %0d drawn, expected %0d under the limit %0d", what,
+                   peak_intensity(observed), expected, limit));
+endfunction
+
+// Vectors of 300 steps at one intensity, each followed by one of 6 steps,
+// so that lit chords and dwell cycles alternate
+function list_builder limit_list(int vectors, int intensity);
+  list_builder list;
+  list = new(interval, 0);
+  list.attr(intensity);
+  for (int k = 0; k < vectors; k++) begin
+    list.draw(k % 2 == 0 ? 300 : 0, 8 * k);
+    list.draw(list.point_x, 8 * k + 6);
+  end
+  list.finish();
+  return list;
+endfunction
+
+// REGISTER
+// Field width, a write dropped while a commit is pending, and the staging
+// value after a core reset. The live value after a core reset cannot be
+// seen apart from it, since only a commit starts a list again.
+task limit_register();
+  list_builder list;
+  step_t stream [$];
+
+  write_set(plain_set(0));
+  list = limit_list(2, LIMIT_INTENSITY);
+  write_list(list.entries);
+  write(ADDR_INTENSITY_LIMIT, 32'hffff_f000);
+  check_read(ADDR_INTENSITY_LIMIT, "limit written with ones above bit 11");
+  write(ADDR_INTENSITY_LIMIT, 32'h8765_4321);
+  check_read(ADDR_INTENSITY_LIMIT, "limit read-back");
+
+  commit();
+  write(ADDR_INTENSITY_LIMIT, 32'h0000_0abc);
+  check_read(ADDR_INTENSITY_LIMIT, "limit written while a commit is pending");
+  check_status(32'h0000_3f0f, 32'd1 << WRITE_REFUSED, "limit written while a commit is pending");
+  clear_status(32'd1 << WRITE_REFUSED);
+  draw_frame("limit 0x321", stream);
+  check_peak("limit 0x321", monitor.observed, 'h321, LIMIT_INTENSITY);
+
+  pulse_reset(1'b1, 1'b0, RESET_NS);
+  check_read(ADDR_INTENSITY_LIMIT, "limit after a core reset");
+  check_status(32'h0000_3f0f, 32'd0, "limit after a core reset");
+  clear_core_reset();
+  write_set(plain_set(0), 1'b0);
+  write_list(list.entries);
+  commit();
+  draw_frame("limit at its reset value after a core reset", stream);
+  check_peak("limit at its reset value after a core reset", monitor.observed, 4095, LIMIT_INTENSITY);
+endtask
+
+// TAKE AT THE FRAME START
+// A new limit and list are written and committed while a list is drawn.
+// That list keeps its limit to the last step, also when a frame start
+// aborts it, and the next list has the new limit from its first step.
+task limit_switch(logic [11:0] first, logic [11:0] second, bit abort);
+  config_set_t set;
+  list_builder list;
+  list_builder next;
+  step_t stream [$];
+  bit list_error;
+  bit done;
+  string what;
+  int waited;
+
+  what = $sformatf("limit %0d to %0d", first, second);
+  if (abort)
+    what = {what, " across an abort"};
+  set = plain_set(0);
+  set.intensity_limit = first;
+  write_set(set);
+  list = limit_list(6, LIMIT_INTENSITY);
+  write_list(list.entries);
+  commit();
+  predict(stream, list_error);
+  monitor.arm(stream);
+  pulse_frame_sync();
+  waited = 0;
+  while (monitor.index < 200 && waited < START_LIMIT + 200) begin
+    @(posedge vif.clk_core);
+    waited++;
+  end
+
+  // New limit and list, committed while drawing
+  write(ADDR_INTENSITY_LIMIT, 32'(second));
+  next = limit_list(2, LIMIT_INTENSITY - 100);
+  write_list(next.entries);
+  commit();
+  if (monitor.finished || monitor.index == 0)
+    fail($sformatf("%s: the commit was not written while the list was drawn", what));
+  if (abort)
+    pulse_frame_sync();
+  monitor.wait_finished(stream.size() + START_LIMIT, done);
+  if (!done || monitor.aborted != abort)
+    fail($sformatf("%s: list %s", what, !done ? "not finished" : abort ? "not aborted" : "aborted"));
+  wait_busy_clear(what);
+  monitor.close_frame();
+  check_peak({what, ", list drawn"}, monitor.observed, first, LIMIT_INTENSITY);
+  $display("%s: %0d cycles drawn under the first limit, peak %0d", what, monitor.observed.size(),
+           peak_intensity(monitor.observed));
+  check_status(32'h0000_3f0f, abort ? 32'd1 << OVERRUN : 32'd0, {what, ", commit pending"});
+  if (abort)
+    clear_status(32'd1 << OVERRUN);
+
+  draw_frame({what, ", next list"}, stream);
+  check_peak({what, ", next list"}, monitor.observed, second, LIMIT_INTENSITY - 100);
+  if (monitor.observed.size() == 0
+      || monitor.observed[0].intensity != (second < LIMIT_INTENSITY - 100 ? second : LIMIT_INTENSITY - 100))
+    fail($sformatf("%s: the first step of the next list is not at the new limit", what));
+endtask
+
+// VALUES
+// One list drawn under limits just below, at and just above every chord
+// and dwell intensity that it has, and 0, 1, 0xFFE and 0xFFF. Diagonal
+// steps take gain 2048, so one chord saturates at 4095 before the limit.
+task limit_values();
+  config_set_t set;
+  list_builder list;
+  step_t stream [$];
+  bit limits [int];
+  int count;
+
+  set = plain_set(0);
+  set.gain[12] = 12'd2048;
+  write_set(set);
+  list = new(interval, 0);
+  list.attr(4095);
+  list.draw(300, 0);
+  list.attr(1800);
+  list.draw(360, 60);
+  list.attr(2500);
+  list.draw(420, 120);
+  list.attr(1000);
+  list.draw(430, 120);
+  list.attr(1);
+  list.draw(435, 120);
+  list.attr(0);
+  list.draw(440, 120);
+  list.finish();
+
+  // Both banks hold the list, since every commit swaps them
+  write_list(list.entries);
+  commit();
+  draw_frame("limit values, reference", stream);
+  write_list(list.entries);
+
+  limits[0] = 1'b1;
+  limits[1] = 1'b1;
+  limits['hffe] = 1'b1;
+  limits['hfff] = 1'b1;
+  foreach (model.chords[c])
+    for (int delta = -1; delta <= 1; delta++) begin
+      if (int'(model.chords[c].lit) + delta >= 0 && int'(model.chords[c].lit) + delta <= 'hfff)
+        limits[int'(model.chords[c].lit) + delta] = 1'b1;
+      if (int'(model.chords[c].dwell) + delta >= 0 && int'(model.chords[c].dwell) + delta <= 'hfff)
+        limits[int'(model.chords[c].dwell) + delta] = 1'b1;
+    end
+
+  // Falling order, so that the last frame is drawn dark at limit 0
+  count = 0;
+  for (int limit = 'hfff; limit >= 0; limit--)
+    if (limits.exists(limit)) begin
+      write(ADDR_INTENSITY_LIMIT, 32'(limit));
+      commit();
+      draw_frame($sformatf("limit %0d", limit), stream);
+      check_peak($sformatf("limit %0d", limit), monitor.observed, limit, 4095);
+      count++;
+    end
+  $display("limit values: one list under %0d limits", count);
+endtask
+
+// RELEASE 1.0 STREAM
+// A workload list under a random warp and gain table, with 0xFFF written
+// over the limit 0 of the last frame. stream_of holds the model's stream
+// to the release 1.0 formula, and the monitor the drawn one to the model.
+task limit_release();
+  config_set_t set;
+  list_builder list;
+  step_t stream [$];
+  int checks;
+
+  set = random_set(1 << 20, 1 << 17, 0);
+  set.step_shift = 3'd0;
+  set.dwell = 8'd128;
+  write_set(set);
+  list = new(interval, 0);
+  workload_list(list);
+  write_list(list.entries);
+  commit();
+  checks = release_checks;
+  draw_frame("limit 0xFFF written", stream);
+  if (release_checks == checks)
+    fail("limit 0xFFF written: the live limit is not 0xFFF");
+  check_peak("limit 0xFFF written", monitor.observed, 4095, peak_intensity(release_model.stream));
+  $display("limit 0xFFF written: %0d cycles against the release 1.0 stream", stream.size());
+endtask
+
+// ABORT, THEN THE EARLIEST TAKE
+// frame_sync rises, falls for one sample and rises again while a list is
+// drawn at 0xFFF. The first frame start aborts the list and the second
+// takes a limit of 100 committed during it, while the cut list still drives
+// its last steps at full intensity.
+task limit_abort_take();
+  config_set_t set;
+  list_builder list;
+  list_builder next;
+  step_t stream [$];
+  bit list_error;
+  bit done;
+  int waited;
+  int frames;
+
+  set = plain_set(0);
+  set.dwell = 8'd255;
+  set.intensity_limit = 12'hfff;
+  write_set(set);
+  list = limit_list(2, 4000);
+  write_list(list.entries);
+  commit();
+  predict(stream, list_error);
+  monitor.arm(stream);
+  pulse_frame_sync();
+  waited = 0;
+  while (monitor.index < 200 && waited < START_LIMIT + 200) begin
+    @(posedge vif.clk_core);
+    waited++;
+  end
+
+  // New limit and list, committed while drawing
+  write(ADDR_INTENSITY_LIMIT, 32'd100);
+  next = limit_list(2, 4000);
+  write_list(next.entries);
+  commit();
+  predict(stream, list_error);
+  monitor.arm(stream);
+  if (monitor.finished || monitor.index < 200)
+    fail("abort and take: the commit was not written while the list was drawn");
+
+  // Two frame starts, two cycles apart
+  frames = monitor.frames;
+  @(posedge vif.clk_core);
+  #1;
+  vif.frame_sync = 1'b1;
+  core_cycles(1);
+  #1;
+  vif.frame_sync = 1'b0;
+  core_cycles(1);
+  #1;
+  vif.frame_sync = 1'b1;
+  core_cycles(random_range(1, 12));
+  #1;
+  vif.frame_sync = 1'b0;
+  if (monitor.frames != frames + 2)
+    fail($sformatf("abort and take: %0d frame starts seen, expected 2", monitor.frames - frames));
+
+  monitor.wait_finished(stream.size() + START_LIMIT, done);
+  if (!done || monitor.aborted)
+    fail($sformatf("abort and take: next list %s", !done ? "not finished" : "aborted"));
+  wait_busy_clear("abort and take");
+  monitor.close_frame();
+  check_status(32'h0000_3f0f, 32'd1 << OVERRUN, "abort and take");
+  clear_status(32'd1 << OVERRUN);
+  check_peak("abort and take, next list", monitor.observed, 100, 4000);
+  if (monitor.observed.size() == 0 || monitor.observed[0].intensity != 12'd100)
+    fail("abort and take: the first step of the next list is not at the new limit");
+  $display("abort and take: next list of %0d cycles under the limit 100", monitor.observed.size());
+endtask
diff -ruN a/tb/tb_test_random.svh b/tb/tb_test_random.svh
--- a/tb/tb_test_random.svh
+++ b/tb/tb_test_random.svh
@@ -2,12 +2,13 @@
 
 localparam int RANDOM_BUDGET = 14000;
 
-task random_frame(string what, int offset_range);
+task random_frame(string what, int offset_range, int limit = 4095);
   config_set_t set;
   list_builder list;
   step_t stream [$];
 
   set = random_set(offset_range, 1 << 19, 7);
+  set.intensity_limit = 12'(limit);
   write_set(set);
   list = new(interval, set.step_shift, 1'b1);
   list.font = image.font;
@@ -18,9 +19,9 @@
   if (stream.size() != list.cycles)
     fail($sformatf("%s: model stream of %0d cycles, chord rule gives %0d", what, stream.size(),
                    list.cycles));
-  $display("%s: %0d entries, %0d chords, %0d cycles, %0d dwell, step shift %0d, error %0.3f LSB",
+  $display("%s: %0d entries, %0d chords, %0d cycles, %0d dwell, step shift %0d, limit %0d, error %0.3f LSB",
            what, list.entries.size(), model.chords.size(), stream.size(), list.dwell_cycles,
-           set.step_shift, model.max_error_lsb());
+           set.step_shift, set.intensity_limit, model.max_error_lsb());
 endtask
 
 task test_random();
@@ -35,5 +36,6 @@
   draw("random frame 2 again");
   // The warp origin moves far enough to run vectors off the field
   random_frame("random frame 3, off the field", (1 << 23) - 1);
+  random_frame("random frame 4, intensity limit", 1 << 20, random_range(0, 3000));
   check_status(32'h0000_3f0f, 32'd0, "random end");
 endtask
diff -ruN a/tb/tb_test_regport.svh b/tb/tb_test_regport.svh
--- a/tb/tb_test_regport.svh
+++ b/tb/tb_test_regport.svh
@@ -5,8 +5,11 @@
 localparam int SWEEP_LEAD = 10;        // clk_cfg cycles before the request is raised
 localparam int FRAME_LATE = 6;         // clk_core cycles after which a request is surely late
 
-logic [11:0] unlisted [$] = '{12'h005, 12'h006, 12'h00f, 12'h02a, 12'h02f, 12'h03a, 12'h03f,
-                              12'h040, 12'h0ff, 12'h100, 12'h200, 12'h3ff};
+// The first row holds the neighbours of INTENSITY_LIMIT that differ in one
+// or two bits and map to no register
+logic [11:0] unlisted [$] = '{12'h006, 12'h007, 12'h00d, 12'h045, 12'h085, 12'h105, 12'h205, 12'h305,
+                              12'h00f, 12'h02a, 12'h02f, 12'h03a, 12'h03f, 12'h040, 12'h0ff, 12'h100,
+                              12'h200, 12'h3ff};
 logic [11:0] reserved [$] = '{12'hc00, 12'hc01, 12'hc04, 12'hdef, 12'hfff};
 
 task check_all_registers(string what);
@@ -14,6 +17,7 @@
   check_read(ADDR_STEP_SHIFT, what);
   check_read(ADDR_DWELL, what);
   check_read(ADDR_PARAMS, what);
+  check_read(ADDR_INTENSITY_LIMIT, what);
   for (int k = 0; k < 16; k++)
     check_read(ADDR_GAIN + 12'(k), what);
   for (int k = 0; k < 10; k++) begin
@@ -27,7 +31,7 @@
 task write_all_registers(bit ones, bit descending = 1'b0);
   logic [11:0] addresses [$];
 
-  addresses = '{ADDR_STEP_SHIFT, ADDR_DWELL};
+  addresses = '{ADDR_STEP_SHIFT, ADDR_DWELL, ADDR_INTENSITY_LIMIT};
   for (int k = 0; k < 16; k++)
     addresses.push_back(ADDR_GAIN + 12'(k));
   for (int k = 0; k < 10; k++) begin
@@ -102,9 +106,14 @@
   taken_count = 0;
   late_count = 0;
   for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+    // Staging and live limits differ in every other frame, so a take that
+    // split the set from the bank swap would show in the stream
+    write(ADDR_INTENSITY_LIMIT, offset % 2 == 0 ? 32'd1200 : 32'hfff);
     stream_of(image.active_bank, image.live, old_stream, list_error);
     stream_of(!image.active_bank, image.staging, new_stream, list_error);
     monitor.arm_record();
+    vif.intensity_limit = image.live.intensity_limit > image.staging.intensity_limit
+                          ? image.live.intensity_limit : image.staging.intensity_limit;
 
     @(posedge vif.clk_cfg);
     fork
@@ -127,6 +136,7 @@
     if (taken) begin
       taken_count++;
       void'(image.frame_start());
+      vif.intensity_limit = image.live.intensity_limit;
       if (!same_stream(monitor.observed, new_stream))
         fail($sformatf("commit sweep %0d: commit taken, but the frame is not the new list", offset));
     end else begin
@@ -153,7 +163,8 @@
 // offset from the frame start that takes the commit. It is refused before
 // the take and lands after it; the frame is drawn from the committed
 // values either way.
-task write_sweep();
+task write_sweep(bit limit = 1'b0);
+  string what;
   step_t stream [$];
   bit list_error;
   bit acked;
@@ -170,12 +181,21 @@
   realtime raise_time;
   realtime ack_time;
 
+  what = limit ? "write sweep of the limit" : "write sweep";
   refused_count = 0;
   landed_count = 0;
   for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
     commit();
-    target = offset % 2 == 0 ? ADDR_DWELL : ADDR_FILL + 12'd200;
-    value = target == ADDR_DWELL ? 32'(image.staging.dwell ^ 8'h5a) : $urandom();
+    if (limit)
+      target = ADDR_INTENSITY_LIMIT;
+    else
+      target = offset % 2 == 0 ? ADDR_DWELL : ADDR_FILL + 12'd200;
+    if (target == ADDR_DWELL)
+      value = 32'(image.staging.dwell ^ 8'h5a);
+    else if (target == ADDR_INTENSITY_LIMIT)
+      value = 32'(image.staging.intensity_limit ^ 12'hc00);
+    else
+      value = $urandom();
     predict(stream, list_error);
     old_value = image.read(target);
     monitor.arm(stream);
@@ -216,7 +236,7 @@
     clear_status(32'd1 << WRITE_REFUSED);
     check_status(32'h0000_3f0f, 32'd0, "write sweep");
   end
-  $display("write sweep: %0d refused before the take, %0d landed after it", refused_count, landed_count);
+  $display("%s: %0d refused before the take, %0d landed after it", what, refused_count, landed_count);
   if (refused_count == 0 || landed_count == 0)
     fail("write sweep did not cross the frame start");
 endtask
@@ -229,6 +249,14 @@
 
   commit();
   check_status(32'h0000_3f0f, 32'd0, "commit pending");
+
+  // Unlisted addresses are no staging registers, so they refuse nothing
+  foreach (unlisted[i])
+    write(unlisted[i], 32'hffff_ffff);
+  check_status(32'h0000_3f0f, 32'd0, "unlisted writes while a commit is pending");
+  foreach (unlisted[i])
+    check_read(unlisted[i], "unlisted register while a commit is pending");
+
   write(ADDR_FILL + 12'd0, 32'hffff_ffff);
   write(ADDR_FILL + 12'd1, 32'hffff_ffff);
   write(ADDR_FILL + 12'd201, 32'h1234_5678);
@@ -550,6 +578,7 @@
   pending_writes();
   commit_sweep();
   write_sweep();
+  write_sweep(1'b1);
 
   // STATUS: OVERRUN, LIST_ERROR AND WRITE_REFUSED TOGETHER
   sticky_bits();
@@ -559,5 +588,8 @@
 
   // TRANSFER TIMING
   transfer_timing();
+
+  // INTENSITY LIMIT
+  limit_register();
   check_status(32'h0000_3f0f, 32'd0, "register port end");
 endtask
diff -ruN a/tb/tb_test_workload.svh b/tb/tb_test_workload.svh
--- a/tb/tb_test_workload.svh
+++ b/tb/tb_test_workload.svh
@@ -51,6 +51,7 @@
   step_t stream [$];
   bit list_error;
   bit done;
+  int checks;
   int steps;
   int matched;
   longint window;
@@ -61,7 +62,9 @@
   set = random_set(1 << 20, 1 << 17, 0);
   set.step_shift = 3'd0;
   set.dwell = 8'd128;
-  write_set(set);
+  // The limit stays at its reset value, so the list is also held to the
+  // release 1.0 stream
+  write_set(set, 1'b0);
 
   list = new(interval, 0);
   workload_list(list);
@@ -69,7 +72,10 @@
   commit();
 
   // DRAWING
+  checks = release_checks;
   predict(stream, list_error);
+  if (release_checks == checks)
+    fail("workload: the limit is not at its reset value");
   steps = 0;
   foreach (model.chords[c])
     steps += model.chords[c].steps;
