Release 1.1, fault F1. A counter or flag read during the reset of its own
domain returns the last snapshot from before the reset, as the interface
specification states under "Where requests meet". The status receiver clears
its snapshot on its own reset only and takes no snapshot while the far
reset notice is up.

diff --git a/rtl/duc_status_rx.sv b/rtl/duc_status_rx.sv
index 4deaa8c..97c844d 100644
--- a/rtl/duc_status_rx.sv
+++ b/rtl/duc_status_rx.sv
@@ -13,7 +13,6 @@ module duc_status_rx #(
 );
 
   logic req_seen;
-  logic clear;
 
   duc_sync u_req_sync (
     .clk (clk),
@@ -21,18 +20,22 @@ module duc_status_rx #(
     .q   (req_seen)
   );
 
-  assign clear = !rst_n || far_reset;
-
-  // Take a snapshot once per request
+  // Take a snapshot once per request. The snapshot is kept through a reset
+  // of the far domain, so that a read then returns the last count from
+  // before it, and no capture is made while the far side is in reset.
   always_ff @(posedge clk) begin
-    if (clear) begin
+    if (!rst_n || far_reset) begin
       ack <= 1'b0;
-      status <= '0;
     end else begin
       ack <= req_seen;
-      if (req_seen && !ack) begin
-        status <= held;
-      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      status <= '0;
+    end else if (req_seen && !ack && !far_reset) begin
+      status <= held;
     end
   end
 
