--- a/rtl/edec_distributor.sv
+++ b/rtl/edec_distributor.sv
@@ -267,6 +267,7 @@
                      | (desc_payload_beats > 8'd128)
                      | ((desc_mode == 2'd0) & (desc_size[0] != desc_lit_count))
                      | ((desc_mode == 2'd2) & ((desc_size[1] | desc_size[2] | desc_size[3]) != 13'd0))
+                     | ((desc_mode == 2'd3) & (desc_lit_count < 13'd6))
                      | ((desc_seq_count != 13'd0) & (desc_seq_size == 13'd0))
                      | (desc_last & ((desc_table_beats != 9'd0) | (desc_payload_beats != 8'd0)))
                      | (!desc_last & (desc_table_beats == 9'd0) & (desc_payload_beats == 8'd0));
--- a/rtl/edec_ring_node.sv
+++ b/rtl/edec_ring_node.sv
@@ -168,7 +168,10 @@
   logic [2:0] quiet;
 
   assign handshake_busy = request | acknowledge_seen | (quiet != 3'd0);
-  assign copy_pending   = request & !acknowledge_seen;
+
+  // The request falls at the edge that marks the copy valid, so a held read
+  // stays not ready until the copy can be read.
+  assign copy_pending   = request;
 
   // A ring reset drops the handshake while the core may still answer it. No new one starts
   // until an acknowledge of the dropped one would have crossed and fallen again.
