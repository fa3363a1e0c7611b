--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -43,7 +43,10 @@
   output logic [15:0][11:0]     live_gain,
   output logic [2:0]            live_step_shift,
   output logic [7:0]            live_dwell,
-  output logic [11:0]           live_intensity_limit
+  output logic [11:0]           live_intensity_limit,
+
+  // HOST BLANKING
+  output logic                  blank
 );
 
   localparam int SETUP_INTERVAL = (80 + SETUP_MULTIPLIERS - 1) / SETUP_MULTIPLIERS;
@@ -138,6 +141,16 @@
     end
   end
 
+  // HOST BLANKING
+  // Every CONTROL write loads bit 1, whatever commit_pending and core_reset
+  // are, and nothing but the clk_core reset clears it.
+  always_ff @(posedge clk) begin
+    if (rst)
+      blank <= 1'b0;
+    else if (write && is_control)
+      blank <= access_wdata[1];
+  end
+
   // STAGING SET
   logic [9:0][23:0]  staging_coef_x;
   logic [9:0][23:0]  staging_coef_y;
@@ -377,14 +390,21 @@
     end
   end
 
+  logic [31:0] selected_rdata;
+
   always_comb begin
     if (list_host_busy) begin
-      access_rdata = list_host_rdata;
+      selected_rdata = list_host_rdata;
     end else if (font_host_busy) begin
-      access_rdata = font_host_rdata;
+      selected_rdata = font_host_rdata;
     end else begin
-      access_rdata = register_rdata;
+      selected_rdata = register_rdata;
     end
   end
 
+  // BLANK joins bit 1 after the selection, where the metal-only change of
+  // release 1.3 adds it. No host SRAM access is busy while the address is
+  // CONTROL's, so this reads the same as a term of register_rdata.
+  assign access_rdata = selected_rdata | {30'h0, is_control && blank, 1'b0};
+
 endmodule
--- a/rtl/dac_output.sv
+++ b/rtl/dac_output.sv
@@ -8,6 +8,7 @@
   input  logic signed [47:0] step_x,
   input  logic signed [47:0] step_y,
   input  logic [11:0]        step_intensity,
+  input  logic               blank,           // host blanking, release 1.3
 
   // DAC PORTS
   output logic signed [15:0] dac_x,
@@ -31,15 +32,20 @@
     if (rst || !step_valid) begin
       dac_x <= '0;
       dac_y <= '0;
-      dac_intensity <= '0;
     end else begin
       dac_x <= deflection(step_x);
       dac_y <= deflection(step_y);
-      dac_intensity <= step_intensity;
     end
   end
 
   always_ff @(posedge clk) begin
+    if (rst || !step_valid || blank)
+      dac_intensity <= '0;
+    else
+      dac_intensity <= step_intensity;
+  end
+
+  always_ff @(posedge clk) begin
     if (rst)
       dac_valid <= 1'b0;
     else
--- a/rtl/stroke_gen.sv
+++ b/rtl/stroke_gen.sv
@@ -129,6 +129,7 @@
   logic [2:0]        live_step_shift;
   logic [7:0]        live_dwell;
   logic [11:0]       live_intensity_limit;
+  logic              blank;
 
   config_regs #(
     .SETUP_MULTIPLIERS (SETUP_MULTIPLIERS)
@@ -166,7 +167,8 @@
     .live_gain         (live_gain),
     .live_step_shift   (live_step_shift),
     .live_dwell        (live_dwell),
-    .live_intensity_limit (live_intensity_limit)
+    .live_intensity_limit (live_intensity_limit),
+    .blank             (blank)
   );
 
   // FRAME CONTROL
@@ -440,6 +442,7 @@
     .step_x         (step_x),
     .step_y         (step_y),
     .step_intensity (step_intensity),
+    .blank          (blank),
     .dac_x          (dac_x),
     .dac_y          (dac_y),
     .dac_intensity  (dac_intensity),
