--- a/tb/jorunna_qps_tb.sv
+++ b/tb/jorunna_qps_tb.sv
@@ -815 +815 @@
-  localparam bit [3:0] EXPECTED_METAL_REVISION = 4'h0;
+  localparam bit [3:0] EXPECTED_METAL_REVISION = 4'hF;
