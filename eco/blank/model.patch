diff -ruN a/model/model_selftest.sv b/model/model_selftest.sv
--- a/model/model_selftest.sv
+++ b/model/model_selftest.sv
@@ -375,6 +375,99 @@
     check(model.chords[0].lit == 0 && model.chords[0].dwell == 0 && model.chords[1].lit == 0, "limit 0 draws dark");
   endtask
 
+  // One vector of 100 steps and one of 6 at SETUP_MULTIPLIERS 2, so that
+  // lit steps and dwell cycles follow each other, registered from edge 1000
+  task automatic host_blanking();
+    stroke_model model = new(2);
+    blank_register blank = new();
+    step_t lit [$];
+    int dark;
+    bit same;
+
+    list = {entry_attr(1000), entry_draw(100, 0), entry_draw(100, 6)};
+    model.load_list(list);
+    model.gain = {16{12'd1024}};
+    model.dwell = 8'd128;
+    model.draw();
+    lit = model.stream;
+    check(lit.size() == 140 && lit[99].intensity == 1000 && lit[105].intensity == 1000
+          && lit[106].intensity == 500, "blanking list: 106 lit steps, then a dwell of 500");
+
+    // No write leaves the stream of release 1.1
+    model.blank_stream(blank, 1000);
+    same = model.stream.size() == lit.size();
+    foreach (lit[i])
+      if (model.stream[i] !== lit[i])
+        same = 1'b0;
+    check(same, "BLANK never set leaves the stream as it was");
+
+    // Set at edge 1009, on a lit step; cleared at edge 1119, in the dwell
+    blank.write(1009, 1'b1);
+    blank.write(1119, 1'b0);
+    model.stream = lit;
+    model.blank_stream(blank, 1000);
+    same = 1'b1;
+    dark = 0;
+    foreach (lit[i]) begin
+      if (model.stream[i].x != lit[i].x || model.stream[i].y != lit[i].y)
+        same = 1'b0;
+      if (model.stream[i].intensity == 0)
+        dark++;
+    end
+    check(same, "BLANK keeps every position");
+    check(model.stream[9].intensity == 1000 && model.stream[10].intensity == 0,
+          "a write of 1 darkens from the step registered at the next edge");
+    check(model.stream[119].intensity == 0 && model.stream[120].intensity == 500,
+          "a write of 0 lights from the step registered at the next edge");
+    check(dark == 110, "BLANK darkens exactly the steps between the two writes");
+
+    // Set in the dwell, cleared on a lit step of the next frame's list
+    blank.reset();
+    blank.write(1110, 1'b1);
+    model.stream = lit;
+    model.blank_stream(blank, 1000);
+    check(model.stream[110].intensity == 500 && model.stream[111].intensity == 0
+          && model.stream[139].intensity == 0, "a write of 1 in a dwell darkens the rest of the list");
+    blank.write(2003, 1'b0);
+    model.stream = lit;
+    model.blank_stream(blank, 2000);
+    check(model.stream[2].intensity == 0 && model.stream[3].intensity == 0 && model.stream[4].intensity == 1000,
+          "a write of 0 in the next list lights from the step after its edge");
+
+    // A write before the first step darkens the whole list
+    blank.reset();
+    blank.write(999, 1'b1);
+    model.stream = lit;
+    model.blank_stream(blank, 1000);
+    dark = 0;
+    foreach (model.stream[i])
+      if (model.stream[i].intensity == 0)
+        dark++;
+    check(dark == lit.size(), "a write before the first step darkens every step");
+
+    // Last step: registered at edge 1139
+    blank.reset();
+    blank.write(1139, 1'b1);
+    model.stream = lit;
+    model.blank_stream(blank, 1000);
+    check(model.stream[139].intensity == 500, "a write at the edge of the last step leaves it lit");
+    blank.reset();
+    blank.write(1138, 1'b1);
+    model.stream = lit;
+    model.blank_stream(blank, 1000);
+    check(model.stream[138].intensity == 500 && model.stream[139].intensity == 0,
+          "a write at the edge before the last step darkens it alone");
+
+    // Folding old writes keeps the value
+    blank.reset();
+    blank.write(10, 1'b1);
+    blank.write(20, 1'b0);
+    blank.write(30, 1'b1);
+    blank.forget(25);
+    check(blank.start_value == 1'b0 && blank.write_edge.size() == 1 && !blank.value_at(30) && blank.value_at(31),
+          "old writes fold into the start value");
+  endtask
+
   task automatic list_ends();
     stroke_model model = new(2);
 
@@ -416,6 +509,7 @@
     half_up();
     intensity_index();
     list_ends();
+    host_blanking();
     $display("%0d passed, %0d failed", passed, failed);
     if (failed != 0)
       $fatal(1);
diff -ruN a/model/stroke_model.sv b/model/stroke_model.sv
--- a/model/stroke_model.sv
+++ b/model/stroke_model.sv
@@ -206,6 +206,62 @@
          + a[A30] * u * u * u + a[A21] * u * u * v + a[A12] * u * v * v + a[A03] * v * v * v;
   endfunction
 
+  // HOST BLANKING
+  // BLANK by clk_core edge, numbered as the caller counts them. A write at
+  // edge W leaves the steps registered up to edge W as they were and
+  // darkens or lights those registered from edge W + 1 on.
+  class blank_register;
+
+    bit start_value;
+    longint write_edge [$];
+    bit write_value [$];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      start_value = 1'b0;
+      write_edge.delete();
+      write_value.delete();
+    endfunction
+
+    // Write edges come in rising order
+    function void write(longint write_at, bit value);
+      while (write_edge.size() > 0 && write_edge[write_edge.size() - 1] >= write_at) begin
+        void'(write_edge.pop_back());
+        void'(write_value.pop_back());
+      end
+      write_edge.push_back(write_at);
+      write_value.push_back(value);
+    endfunction
+
+    // BLANK as dac_output sees it at the edge that registers a step
+    function bit value_at(longint step_edge);
+      bit value;
+      value = start_value;
+      foreach (write_edge[i])
+        if (write_edge[i] < step_edge)
+          value = write_value[i];
+      return value;
+    endfunction
+
+    function step_t apply(step_t step, longint step_edge);
+      if (value_at(step_edge))
+        step.intensity = '0;
+      return step;
+    endfunction
+
+    // Writes before this edge fold into the start value
+    function void forget(longint oldest_edge);
+      while (write_edge.size() > 0 && write_edge[0] < oldest_edge) begin
+        start_value = write_value.pop_front();
+        void'(write_edge.pop_front());
+      end
+    endfunction
+
+  endclass
+
   class stroke_model;
 
     int setup_multipliers;
@@ -558,6 +614,13 @@
       end
     endfunction
 
+    // The stream as it leaves dac_output under BLANK, with its first cycle
+    // registered at first_edge
+    function void blank_stream(blank_register blank, longint first_edge);
+      foreach (stream[i])
+        stream[i] = blank.apply(stream[i], first_edge + i);
+    endfunction
+
     // REAL ARITHMETIC CHECK
     local function void check_step(chord_t chord, int k, position_t p_x, position_t p_y);
       segment_t segment;
