Release 1.1, fault F3. While the core reset notice is up the ingress keeps
the PRB at the front of its window and writes it once the notice ends, as
the specification states for rst_core_n under "Resets". The PRB is blocked
as if its carrier's buffer were full.

diff --git a/rtl/duc_ingress.sv b/rtl/duc_ingress.sv
index 10921ad..1e4ee57 100644
--- a/rtl/duc_ingress.sv
+++ b/rtl/duc_ingress.sv
@@ -208,7 +208,9 @@ module duc_ingress (
   end
 
   assign prb_in_range = (prb_index < 11'(prb_count));
-  assign prb_blocked = prb_in_range && write_full[packet_carrier];
+  // Hold the PRB while the core reset notice is up, because the entry buffer
+  // takes no write then and its full flag reads clear
+  assign prb_blocked = prb_in_range && (write_full[packet_carrier] || fh_core_reset);
 
   // Decide what to do with the front item
   always_comb begin
