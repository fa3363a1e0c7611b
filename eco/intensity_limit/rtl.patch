--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -42,7 +42,8 @@
   output logic [9:0][23:0]      live_coef_y,
   output logic [15:0][11:0]     live_gain,
   output logic [2:0]            live_step_shift,
-  output logic [7:0]            live_dwell
+  output logic [7:0]            live_dwell,
+  output logic [11:0]           live_intensity_limit
 );
 
   localparam int SETUP_INTERVAL = (80 + SETUP_MULTIPLIERS - 1) / SETUP_MULTIPLIERS;
@@ -60,6 +61,7 @@
   logic       is_step_shift;
   logic       is_dwell;
   logic       is_params;
+  logic       is_intensity_limit;
   logic       is_gain;
   logic       is_coef_x;
   logic       is_coef_y;
@@ -75,10 +77,11 @@
   assign is_step_shift = is_registers && offset == 10'h002;
   assign is_dwell = is_registers && offset == 10'h003;
   assign is_params = is_registers && offset == 10'h004;
+  assign is_intensity_limit = is_registers && offset == 10'h005;
   assign is_gain = is_registers && offset[9:4] == 6'h01;
   assign is_coef_x = is_registers && offset[9:4] == 6'h02 && index < 4'd10;
   assign is_coef_y = is_registers && offset[9:4] == 6'h03 && index < 4'd10;
-  assign is_staging = is_step_shift || is_dwell || is_gain || is_coef_x || is_coef_y;
+  assign is_staging = is_step_shift || is_dwell || is_intensity_limit || is_gain || is_coef_x || is_coef_y;
 
   // WRITE QUALIFICATION
   logic        write;
@@ -141,6 +144,7 @@
   logic [15:0][11:0] staging_gain;
   logic [2:0]        staging_step_shift;
   logic [7:0]        staging_dwell;
+  logic [11:0]       staging_intensity_limit;
 
   for (genvar k = 0; k < 10; k++) begin : g_coef_x
     logic       coef_clk;
@@ -241,6 +245,23 @@
     end
   end
 
+  logic intensity_limit_clk;
+
+  clock_gate u_cg_intensity_limit (
+    .clk         (clk),
+    .enable      ((staging_write && is_intensity_limit) || rst),
+    .test_enable (scan_en),
+    .gclk        (intensity_limit_clk)
+  );
+
+  always_ff @(posedge intensity_limit_clk) begin
+    if (rst) begin
+      staging_intensity_limit <= 12'hfff;
+    end else begin
+      staging_intensity_limit <= access_wdata[11:0];
+    end
+  end
+
   // LIVE SET
   logic live_clk;
 
@@ -258,12 +279,14 @@
       live_gain <= '0;
       live_step_shift <= '0;
       live_dwell <= '0;
+      live_intensity_limit <= 12'hfff;
     end else begin
       live_coef_x <= staging_coef_x;
       live_coef_y <= staging_coef_y;
       live_gain <= staging_gain;
       live_step_shift <= staging_step_shift;
       live_dwell <= staging_dwell;
+      live_intensity_limit <= staging_intensity_limit;
     end
   end
 
@@ -336,6 +359,9 @@
       register_rdata[2:0] = 3'(SETUP_MULTIPLIERS);
       register_rdata[15:8] = 8'(SETUP_INTERVAL);
     end
+    if (is_intensity_limit) begin
+      register_rdata[11:0] = staging_intensity_limit;
+    end
     for (int k = 0; k < 16; k++) begin
       if (is_gain && index == 4'(k)) begin
         register_rdata[11:0] = staging_gain[k];
--- a/rtl/intensity.sv
+++ b/rtl/intensity.sv
@@ -22,6 +22,7 @@
   input  logic [15:0][11:0]  live_gain,
   input  logic [2:0]         live_step_shift,
   input  logic [7:0]         live_dwell,
+  input  logic [11:0]        live_intensity_limit,
 
   // CHORDS TO THE STEP ENGINE
   output logic               lit_valid,
@@ -36,7 +37,7 @@
   output logic signed [47:0] lit_d3_y,
   output logic [8:0]         lit_steps,
   output logic [15:0]        lit_blank,
-  output logic [11:0]        chord_lit,
+  output logic [11:0]        chord_lit_limited,
   output logic [11:0]        chord_dwell,
   output logic               lit_end
 );
@@ -84,13 +85,17 @@
   end
 
   // LIT AND DWELL
+  // The limit is applied behind the lit register, where the path is short,
+  // and the dwell term is taken from the limited value.
   logic [23:0] lit_product;
   logic [13:0] lit_scaled;
+  logic [11:0] chord_lit;
   logic [19:0] dwell_product;
 
   assign lit_product = chord_intensity * live_gain[gain_index];
   assign lit_scaled = 14'(lit_product >> 10);
-  assign dwell_product = chord_lit * live_dwell;
+  assign chord_lit_limited = chord_lit > live_intensity_limit ? live_intensity_limit : chord_lit;
+  assign dwell_product = chord_lit_limited * live_dwell;
 
   always_ff @(posedge clk) begin
     chord_lit <= lit_scaled > 14'd4095 ? 12'd4095 : lit_scaled[11:0];
--- a/rtl/stroke_gen.sv
+++ b/rtl/stroke_gen.sv
@@ -128,6 +128,7 @@
   logic [15:0][11:0] live_gain;
   logic [2:0]        live_step_shift;
   logic [7:0]        live_dwell;
+  logic [11:0]       live_intensity_limit;
 
   config_regs #(
     .SETUP_MULTIPLIERS (SETUP_MULTIPLIERS)
@@ -164,7 +165,8 @@
     .live_coef_y       (live_coef_y),
     .live_gain         (live_gain),
     .live_step_shift   (live_step_shift),
-    .live_dwell        (live_dwell)
+    .live_dwell        (live_dwell),
+    .live_intensity_limit (live_intensity_limit)
   );
 
   // FRAME CONTROL
@@ -376,6 +378,7 @@
     .live_gain       (live_gain),
     .live_step_shift (live_step_shift),
     .live_dwell      (live_dwell),
+    .live_intensity_limit (live_intensity_limit),
     .lit_valid       (lit_valid),
     .lit_ready       (lit_ready),
     .lit_p0_x        (lit_p0_x),
@@ -388,7 +391,7 @@
     .lit_d3_y        (lit_d3_y),
     .lit_steps       (lit_steps),
     .lit_blank       (lit_blank),
-    .chord_lit       (lit_intensity),
+    .chord_lit_limited (lit_intensity),
     .chord_dwell     (lit_dwell),
     .lit_end         (lit_end)
   );
Only in b: rtl.patch
