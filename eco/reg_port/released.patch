--- reg_port.sv
+++ reg_port.sv
@@ -46,7 +46,7 @@
 
   // HANDSHAKE
   logic ack_low_before;   // ack_seen was low in the previous cycle
-  logic request_released; // reg_req seen low since the port last took a request
+  logic request_released; // reg_req seen low since the last reg_ack
   logic accept;
   logic finish;
 
@@ -61,6 +61,7 @@
       request_level <= 1'b0;
       reg_ack <= 1'b0;
       ack_low_before <= 1'b0;
+      request_released <= 1'b1;
     end else begin
       ack_low_before <= !ack_seen;
       reg_ack <= finish;
@@ -70,18 +71,12 @@
       if (accept || finish) begin
         request_level <= accept;
       end
-    end
-  end
 
-  // Outside the reset, so that a request that the port took before a reset
-  // of its own and that the host still holds is not taken again after it,
-  // while a request raised during the reset is. It clears when the port
-  // takes a request and sets whenever reg_req is sampled low, the reset's
-  // cycles included, in which accept is low. accept implies reg_req, so one
-  // enable and a choice serve, as for request_level.
-  always_ff @(posedge clk) begin
-    if (accept || !reg_req) begin
-      request_released <= !reg_req;
+      if (finish) begin
+        request_released <= 1'b0;
+      end else if (!reg_req) begin
+        request_released <= 1'b1;
+      end
     end
   end
 
