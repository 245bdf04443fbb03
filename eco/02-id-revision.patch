Release 1.9, ID register. ID (0x00) reads 0x0D0C_0101, the code of release
1.9, in place of 0x0D0C_0001, the code that releases 1.0 to 1.8 share
(design review P1). Nothing else in the RTL changes.

diff --git a/rtl/duc_regs.sv b/rtl/duc_regs.sv
index 59ffaed..2b3c844 100644
--- a/rtl/duc_regs.sv
+++ b/rtl/duc_regs.sv
@@ -72,7 +72,7 @@ module duc_regs (
   localparam logic [7:0] ADDR_UNDERFLOW_COUNT = 8'h16;
   localparam logic [7:0] ADDR_ENTRY_SENT = 8'h17;
 
-  localparam logic [31:0] ID_VALUE = 32'h0D0C_0001;
+  localparam logic [31:0] ID_VALUE = 32'h0D0C_0101;
 
   localparam int FH_WIDTH = 57;
   localparam int CORE_WIDTH = 138;
