--- a/rtl/qps_csr.v
+++ b/rtl/qps_csr.v
@@ -74,7 +74,7 @@
 
   // Revision of the base layers, and of the metal layers on them
   localparam [7:0]  BASE_REVISION = 8'd3;
-  localparam [3:0]  METAL_REVISION = 4'd0;
+  localparam [3:0]  METAL_REVISION = 4'hF;
   localparam        COUNTERS = 7;
 
   // Error counters that stop once bit 31 is set
