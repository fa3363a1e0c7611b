diff -ruN a/model/model_selftest.sv b/model/model_selftest.sv
--- a/model/model_selftest.sv
+++ b/model/model_selftest.sv
@@ -482,17 +482,45 @@
     check(model.list_error && model.chord_count == 1, "CHAR with bit 7 ends the list");
 
     list = {};
-    repeat (511)
+    repeat (1023)
       list.push_back(entry_attr(7));
     list.push_back(entry_draw(5, 0));
     model.load_list(list);
     model.draw();
-    check(model.list_error && model.chord_count == 1 && model.stream.size() == 40, "entry 511 executed, then error");
+    check(model.list_error && model.chord_count == 1 && model.stream.size() == 40, "entry 1023 executed, then error");
 
-    list[511] = entry_end();
+    list[1023] = entry_end();
     model.load_list(list);
     model.draw();
-    check(!model.list_error && model.chord_count == 0 && model.stream.size() == 0, "END at entry 511");
+    check(!model.list_error && model.chord_count == 0 && model.stream.size() == 0, "END at entry 1023");
+
+    // Entry 511 was the last one of a 512-entry bank
+    list[511] = entry_draw(5, 0);
+    list[512] = entry_draw(9, 0);
+    model.load_list(list);
+    model.draw();
+    check(!model.list_error && model.chord_count == 2 && model.stream.size() == 80,
+          "entries 511 and 512 drawn, END at entry 1023");
+  endtask
+
+  // 520 circles of radius 0 give 128 blank cycles each, more than the count
+  // holds, which a bank of 512 entries could not reach
+  task automatic blank_limit();
+    stroke_model model = new(2);
+
+    model.gain = {16{12'd1024}};
+    list = {entry_attr(4095), entry_draw(10, 0)};
+    repeat (520)
+      list.push_back(entry_arc(0, 0, 1024));
+    list.push_back(entry_draw(20, 0));
+    list.push_back(entry_end());
+    model.load_list(list);
+    model.draw();
+    check(!model.list_error && model.chord_count == 2 && model.chords[1].blank == BLANK_LIMIT,
+          "blank count saturates at 65535");
+    check(model.stream.size() == 40 + BLANK_LIMIT + 40 && model.stream[40 + BLANK_LIMIT - 1].x == 10
+          && model.stream[40 + BLANK_LIMIT - 1].intensity == 0 && model.stream[40 + BLANK_LIMIT].x == 11
+          && model.stream[40 + BLANK_LIMIT].intensity == 4095, "65535 blank cycles between the two chords");
   endtask
 
   initial begin
@@ -509,6 +537,7 @@
     half_up();
     intensity_index();
     list_ends();
+    blank_limit();
     host_blanking();
     $display("%0d passed, %0d failed", passed, failed);
     if (failed != 0)
diff -ruN a/model/stroke_model.sv b/model/stroke_model.sv
--- a/model/stroke_model.sv
+++ b/model/stroke_model.sv
@@ -30,7 +30,7 @@
   // real arithmetic, for warps of slope at most 2 (error analysis)
   localparam real ERROR_BOUND_LSB = 0.15;
 
-  localparam int LIST_ENTRIES = 512;
+  localparam int LIST_ENTRIES = 1024;
   localparam int FONT_WORDS = 1024;
   localparam int CHORD_STEPS = 256;
   localparam int BLANK_LIMIT = 65535;
@@ -426,7 +426,7 @@
         endcase
       end
 
-      // Entry 511 was not END
+      // The last entry was not END
       list_error = 1'b1;
     endfunction
 
