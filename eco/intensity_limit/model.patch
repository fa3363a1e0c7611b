diff -ruN a/model/model_selftest.sv b/model/model_selftest.sv
--- a/model/model_selftest.sv
+++ b/model/model_selftest.sv
@@ -361,6 +361,18 @@
     model.coef_x[A01] = 24'h600000;
     model.draw();
     check(model.chords[0].lit == 12'((1000 * 1501) >> 10), "index limited to 15");
+
+    check(model.intensity_limit == 12'hfff, "intensity limit resets to 0xFFF");
+    model.intensity_limit = 12'd500;
+    model.draw();
+    check(model.chords[0].lit == 500 && model.chords[0].dwell == (500 * 200) >> 8,
+          "limit caps the chord intensity, dwell taken from the capped value");
+    model.intensity_limit = 12'd1465;
+    model.draw();
+    check(model.chords[0].lit == 1465 && model.chords[0].dwell == (1465 * 200) >> 8, "limit equal to ci");
+    model.intensity_limit = 12'd0;
+    model.draw();
+    check(model.chords[0].lit == 0 && model.chords[0].dwell == 0 && model.chords[1].lit == 0, "limit 0 draws dark");
   endtask
 
   task automatic list_ends();
diff -ruN a/model/stroke_model.sv b/model/stroke_model.sv
--- a/model/stroke_model.sv
+++ b/model/stroke_model.sv
@@ -221,6 +221,7 @@
     logic [15:0][11:0] gain;
     logic [2:0] step_shift;
     logic [7:0] dwell;
+    logic [11:0] intensity_limit;
 
     // RESULTS OF THE LAST LIST
     bit list_error;
@@ -248,7 +249,7 @@
       reset_live_set();
     endfunction
 
-    // Identity warp and zero gain at reset
+    // Identity warp, zero gain and no intensity limit at reset
     function void reset_live_set();
       coef_x = '0;
       coef_y = '0;
@@ -257,6 +258,7 @@
       gain = '0;
       step_shift = 3'd0;
       dwell = 8'd0;
+      intensity_limit = 12'hfff;
     endfunction
 
     function void load_list(logic [63:0] entries [$]);
@@ -491,7 +493,7 @@
       return chord;
     endfunction
 
-    local function void set_intensity(ref chord_t chord);
+    protected virtual function void set_intensity(ref chord_t chord);
       wide_t ax;
       wide_t ay;
       wide_t length;
@@ -501,7 +503,8 @@
       ay = magnitude(wide_t'(chord.d1_y));
       length = maximum(ax, ay) + (minimum(ax, ay) >>> 1);
       index = minimum(15, length >>> (int'(step_shift) + 21));
-      chord.lit = 12'(minimum(4095, (wide_t'(chord.segment_intensity) * wide_t'(gain[index])) >>> 10));
+      chord.lit = 12'(minimum(wide_t'(intensity_limit),
+                              minimum(4095, (wide_t'(chord.segment_intensity) * wide_t'(gain[index])) >>> 10)));
       chord.dwell = 12'((wide_t'(chord.lit) * wide_t'(dwell)) >>> 8);
     endfunction
 
