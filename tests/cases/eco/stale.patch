--- a/rtl/scan_unit.v
+++ b/rtl/scan_unit.v
@@ -1,3 +1,3 @@
-// A first line that the RTL does not have
+// Its replacement
 module scan_unit (
   clk,
