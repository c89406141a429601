diff --git a/tb/dpdcap_tb.sv b/tb/dpdcap_tb.sv
index 5bc62c5..3d76a86 100644
--- a/tb/dpdcap_tb.sv
+++ b/tb/dpdcap_tb.sv
@@ -14,6 +14,14 @@ module dpdcap_tb;
   localparam int CHECK_LINES = 8192;
   localparam int SEARCH_LINES = CHANNELS * 16 * 34;
   localparam int FRAME_LINES = 4096;
+  localparam int CLEAR_ROUNDS = 8;
+  localparam int CLEAR_GAP_FIRST_PS = 24000;
+  localparam int CLEAR_GAP_LAST_PS = 52000;
+  localparam int FIRST_WORD_CYCLES = 19;
+  localparam real ONE_CLEAR_FIRST_NS = 150.0;
+  localparam real ONE_CLEAR_LAST_NS = 160.0;
+  localparam real TWO_CLEARS_FIRST_NS = 250.0;
+  localparam real TWO_CLEARS_LAST_NS = 280.0;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -1884,6 +1892,86 @@ module dpdcap_tb;
       link_stop_across_sample_reset(edges);
   endtask
 
+  // a sample reset that meets the clear of a link reset while the write side waits for the acknowledge.
+  // with the sample clock on smp_n that wait spans 23 to 54 ns after rst_lnk_n rises, at any phase.
+  // lnk_clk runs through the sample reset, so the acknowledge rises, and stands still from its release
+  // until a set is complete, so that the rest of the clear sets the time to the first word.
+  int smp_w_edges = 0;
+  int first_word_cycles = -1;
+
+  always @(posedge smp_w)
+    smp_w_edges++;
+
+  // clear handshakes that fit the time from the restart to the first word, 0 for neither one nor two
+  function automatic int clear_handshakes(real first_word_ns);
+    if (first_word_ns >= ONE_CLEAR_FIRST_NS && first_word_ns <= ONE_CLEAR_LAST_NS)
+      return 1;
+    if (first_word_ns >= TWO_CLEARS_FIRST_NS && first_word_ns <= TWO_CLEARS_LAST_NS)
+      return 2;
+    return 0;
+  endfunction
+
+  task automatic sample_reset_in_link_clear(int round_number);
+    real link_rise_ns;
+    real gap_ns;
+    real restart_ns;
+    real word_ns;
+    real first_word_ns;
+    int restart_edges;
+    int cycles;
+    int handshakes;
+
+    // at the wide rate the read side acknowledges before the link domain has left reset, and then asks
+    // for a clear of its own after this one, so the link reset comes at the narrow rate
+    wait_set_received(last_started_strobe());
+    apply_settings(random_settings(1, MODE_CONTINUOUS));
+    #(real'(random_range(0, 20000)) / 1000.0);
+
+    pulse_link_reset();
+    link_rise_ns = now_ns();
+    #(real'(random_range(CLEAR_GAP_FIRST_PS, CLEAR_GAP_LAST_PS)) / 1000.0);
+    pulse_sample_reset();
+    lnk_hold = 1;
+    gap_ns = now_ns() - 70.0 - link_rise_ns;
+    note($sformatf("round %0d: sample reset %0.3f ns after rst_lnk_n rose, lnk_clk stopped", round_number, gap_ns));
+
+    apply_settings(random_settings(0, MODE_CONTINUOUS));
+    strobe_when_safe();
+    wait_capture_done(last_strobe());
+    wait_sample_edges(random_range(40, 400));
+    #(real'(random_range(0, 9999)) / 1000.0);
+
+    // first word, timed from the first lnk_clk edge
+    lnk_hold = 0;
+    @(posedge lnk_clk);
+    restart_ns = now_ns();
+    restart_edges = smp_w_edges;
+    forever begin
+      word_ns = now_ns();
+      cycles = smp_w_edges - restart_edges;
+      @(negedge lnk_clk);
+      if (m_axis_tvalid === 1 || now_ns() - restart_ns > 1000.0)
+        break;
+      @(posedge lnk_clk);
+    end
+    first_word_ns = word_ns - restart_ns;
+    handshakes = clear_handshakes(first_word_ns);
+    if (cycles > first_word_cycles)
+      first_word_cycles = cycles;
+    note($sformatf("round %0d: first word %0.3f ns and %0d sample clocks after lnk_clk ran again, %0d clear handshakes",
+                   round_number, first_word_ns, cycles, handshakes));
+    if (handshakes == 2)
+      fail($sformatf("round %0d: first word %0.3f ns after lnk_clk ran again, so the FIFO was cleared by 2 handshakes, expected 1",
+                     round_number, first_word_ns));
+    else if (handshakes != 1)
+      fail($sformatf("round %0d: first word %0.3f ns after lnk_clk ran again, which fits neither one clear handshake nor two",
+                     round_number, first_word_ns));
+    if (cycles > FIRST_WORD_CYCLES)
+      fail($sformatf("round %0d: first word %0d sample clocks after lnk_clk ran again, at most %0d allowed",
+                     round_number, cycles, FIRST_WORD_CYCLES));
+    wait_set_received(last_started_strobe(), 100000.0);
+  endtask
+
   task automatic test_reset_lnk();
     settings_t settings;
     random_valid(85, 100);
@@ -1913,6 +2001,9 @@ module dpdcap_tb;
     pulse_link_reset();
     apply_end();
     strobe_when_safe();
+
+    for (int round_number = 1; round_number <= CLEAR_ROUNDS && errors == 0; round_number++)
+      sample_reset_in_link_clear(round_number);
   endtask
 
   task automatic test_reset_apb();
@@ -2518,6 +2609,8 @@ module dpdcap_tb;
         fail($sformatf("a wide-mode set took %0d link clocks, at most 4200 allowed", max_set_cycles));
     end
     $display("FIGURE strobe_latency_cycles %0d", max_latency);
+    if (first_word_cycles >= 0)
+      $display("FIGURE clear_first_word_cycles %0d", first_word_cycles);
     note($sformatf("%0d frames and %0d sets checked, %0d results read, %0d matched, latency wide %0d narrow %0d",
                    frames_checked, sets_completed, results_read, results_matched, latency_wide_seen,
                    latency_narrow_seen));
