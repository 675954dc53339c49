--- a/rtl/qps_csr.v
+++ b/rtl/qps_csr.v
@@ -72,6 +72,9 @@
   localparam [31:0] ID_VALUE = 32'h4A515053;
   localparam        COUNTERS = 7;
 
+  // Error counters that stop once bit 31 is set
+  localparam [COUNTERS-1:0] STOPS = 7'b1110010;
+
   genvar c;
 
   // AXI channel state
@@ -470,7 +473,7 @@
 
       assign increment = counter_increment[c*5 +: 5];
       assign counter_clear[c] = do_write & write_counter & (write_counter_index == c);
-      assign counter_enable = ~axi_rst_n | counter_clear[c] | (|increment);
+      assign counter_enable = ~axi_rst_n | counter_clear[c] | ((|increment) & ~(STOPS[c] & value[31]));
 
       qps_clock_gate u_gate (
         .clk     (axi_clk),
