--- a/rtl/edec.sv
+++ b/rtl/edec.sv
@@ -230,11 +230,13 @@
   // Lane done flags
   // --------------------------------------------------------------------------
 
+  // Each flag changes once a page, so that a receiver on a slower clock sees
+  // every page end.
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       lane_done <= '0;
     end else begin
-      lane_done <= done_pulse;
+      lane_done <= lane_done ^ done_pulse;
     end
   end
 
