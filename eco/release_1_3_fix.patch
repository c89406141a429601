diff --git a/rtl/top_framer.sv b/rtl/top_framer.sv
index f615433..b030386 100644
--- a/rtl/top_framer.sv
+++ b/rtl/top_framer.sv
@@ -131,11 +131,13 @@ module top_framer (
   // handshake states have the joint reset, which asserts only while both
   // domains are in reset, so one reset alone or two that overlap in part
   // never lose a handshake phase. The pointer is zeroed only after the read
-  // side has acknowledged, and so stopped using it.
+  // side has acknowledged, and so stopped using it. The mark is dropped
+  // while the pointer stands at zero rather than on the edge that zeroes it,
+  // because that edge can come while the sample reset still holds the mark.
   always_ff @(posedge smp_clk or negedge smp_rst_n) begin
     if (!smp_rst_n) begin
       reset_pending <= 1'b1;
-    end else if (clear_state == CLEAR_REQUEST && clear_ack_sync) begin
+    end else if (clear_state == CLEAR_ZERO || clear_state == CLEAR_RELEASE) begin
       reset_pending <= 1'b0;
     end
   end
diff --git a/rtl/top_linkout.sv b/rtl/top_linkout.sv
index 458da00..7aea187 100644
--- a/rtl/top_linkout.sv
+++ b/rtl/top_linkout.sv
@@ -78,11 +78,13 @@ module top_linkout (
   // a link reset only marks the FIFO for clearing and asks the write side
   // to run the handshake. This side answers a request by zeroing its own
   // pointer at once, because the write side stops reading it before it
-  // raises the request.
+  // raises the request. The mark is dropped while the acknowledge is high
+  // rather than on the edge that raises it, because that edge can come
+  // while the link reset still holds the mark.
   always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
     if (!lnk_rst_n) begin
       reset_pending <= 1'b1;
-    end else if (clear_start) begin
+    end else if (clear_ack) begin
       reset_pending <= 1'b0;
     end
   end
