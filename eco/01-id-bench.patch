Release 1.9, bench. test=registers expects the ID register (0x00) to reset to
0x0D0C_0101, the code of release 1.9 (design review P1).

diff --git a/tb/tb_blowhole_duc.sv b/tb/tb_blowhole_duc.sv
index d9bc55c..3d56add 100644
--- a/tb/tb_blowhole_duc.sv
+++ b/tb/tb_blowhole_duc.sv
@@ -1603,7 +1603,7 @@ module tb_blowhole_duc;
     logic [31:0] unmapped [$];
     int first_start;
     int first_end;
-    reset_value = '{32'h0D0C_0001, 0, 273, 32'h0001_0000, 32'h0000_FFFF, 0, 0, 0, 0, 0, 32};
+    reset_value = '{32'h0D0C_0101, 0, 273, 32'h0001_0000, 32'h0000_FFFF, 0, 0, 0, 0, 0, 32};
     mask = '{0, 32'h3, 32'h1FF, 32'hFFFF_FFFF, 32'hFFFF, 32'hF0F, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
              32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFF};
     bring_up();
