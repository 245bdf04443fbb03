Release 1.1, fault F2. A packet that ends inside its common header or a
section header counts in nothing, as the interface specification states
under "Acceptance and drop rules". Such an end counts in PACKET_DROPPED only
after an error beat.

diff --git a/rtl/duc_ingress.sv b/rtl/duc_ingress.sv
index 10921ad..e1a5976 100644
--- a/rtl/duc_ingress.sv
+++ b/rtl/duc_ingress.sv
@@ -238,12 +238,12 @@ module duc_ingress (
     end
   end
 
-  // End a truncated or errored packet. A packet cut inside its common header
-  // counts as dropped, a PRB cut after at least one byte counts as discarded.
+  // End a truncated or errored packet. A packet cut inside a header counts
+  // as dropped only after an error beat, a PRB cut after at least one byte
+  // counts as discarded.
   assign clear_window = drop_packet || ending;
   assign discard_prb = ending && (state == Prb) && (window_fill != 6'd0);
-  assign count_packet_drop = drop_packet
-                          || (ending && (window_error || state == CommonFirst || state == CommonSecond));
+  assign count_packet_drop = drop_packet || (ending && window_error);
 
   // Advance the parser
   always_ff @(posedge clk_fh) begin
