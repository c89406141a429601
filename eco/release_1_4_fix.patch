diff -ru a/rtl/dpdcap_top.sv b/rtl/dpdcap_top.sv
--- a/rtl/dpdcap_top.sv
+++ b/rtl/dpdcap_top.sv
@@ -296,7 +296,9 @@
   assign cnv_obs[3]   = cnv_obs_3;
   assign cnv_valid[3] = cnv_valid_3;
 
-  dpdcap_channel u_channel_0 (
+  dpdcap_channel #(
+    .NUM_CORRELATORS (NUM_CORRELATORS)
+  ) u_channel_0 (
     .smp_clk     (smp_clk),
     .smp_rst_n   (smp_rst_sync_n),
     .cnv_tx      (cnv_tx[0]),
@@ -322,7 +324,9 @@
     .scan_out    (channel_scan_out[0])
   );
 
-  dpdcap_channel u_channel_1 (
+  dpdcap_channel #(
+    .NUM_CORRELATORS (NUM_CORRELATORS)
+  ) u_channel_1 (
     .smp_clk     (smp_clk),
     .smp_rst_n   (smp_rst_sync_n),
     .cnv_tx      (cnv_tx[1]),
@@ -348,7 +352,9 @@
     .scan_out    (channel_scan_out[1])
   );
 
-  dpdcap_channel u_channel_2 (
+  dpdcap_channel #(
+    .NUM_CORRELATORS (NUM_CORRELATORS)
+  ) u_channel_2 (
     .smp_clk     (smp_clk),
     .smp_rst_n   (smp_rst_sync_n),
     .cnv_tx      (cnv_tx[2]),
@@ -374,7 +380,9 @@
     .scan_out    (channel_scan_out[2])
   );
 
-  dpdcap_channel u_channel_3 (
+  dpdcap_channel #(
+    .NUM_CORRELATORS (NUM_CORRELATORS)
+  ) u_channel_3 (
     .smp_clk     (smp_clk),
     .smp_rst_n   (smp_rst_sync_n),
     .cnv_tx      (cnv_tx[3]),
diff -ru a/rtl/top_linkout.sv b/rtl/top_linkout.sv
--- a/rtl/top_linkout.sv
+++ b/rtl/top_linkout.sv
@@ -109,7 +109,10 @@
         read_pointer <= 10'd0;
         read_gray    <= 10'd0;
       end else if (clear_ack) begin
-        if (!clear_request_sync && write_gray_sync == 10'd0) begin
+        // the acknowledge stays high until a link reset has ended and its
+        // mark has been dropped, so that one link reset, however long, runs
+        // one handshake and the write side waits in CLEAR_RELEASE meanwhile
+        if (!clear_request_sync && write_gray_sync == 10'd0 && !reset_pending) begin
           clear_ack <= 1'b0;
         end
       end else if (issue) begin
@@ -202,8 +205,11 @@
         end
       end
 
+      // on a clear, the frame is open if the count stands above zero after
+      // this edge's own load, so a clear that meets the padding's last word
+      // starts no new padding
       if (clear_start) begin
-        padding <= (frame_count != 11'd0);
+        padding <= (frame_count != 11'd0) && !(load && padding && frame_end);
       end else if (load && padding && frame_end) begin
         padding <= 1'b0;
       end
