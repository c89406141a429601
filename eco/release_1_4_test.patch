diff -ruN a/tb/correlators_tb.sv b/tb/correlators_tb.sv
--- /dev/null
+++ b/tb/correlators_tb.sv
@@ -0,0 +1,403 @@
+`timescale 1ns/1ps
+
+module correlators_tb;
+
+  localparam int CORRELATORS = 8;
+  localparam int WINDOWS = 32 / CORRELATORS;
+  localparam int CHANNELS = 4;
+  localparam int SAMPLES = 512;
+  localparam int STREAM_LENGTH = 65536;
+  localparam int SETS = 4;
+  localparam int FIRST_WINDOW = 1;
+  localparam int FRAME_WORDS = 1028;
+
+  localparam logic [11:0] ADDR_ID = 12'h000;
+  localparam logic [11:0] ADDR_CTRL = 12'h004;
+  localparam logic [11:0] ADDR_WINDOW = 12'h008;
+  localparam logic [11:0] ADDR_COMMAND = 12'h00C;
+  localparam logic [11:0] ADDR_STATUS = 12'h010;
+  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
+  localparam logic [11:0] ADDR_DROP_COUNT = 12'h01C;
+  localparam logic [11:0] ADDR_ALIGN = 12'h020;
+  localparam logic [11:0] ADDR_RESULTS = 12'h100;
+
+  logic smp_w = 0;
+  logic smp_n = 0;
+  logic lnk_clk = 0;
+  logic pclk = 0;
+  logic scan_clk = 0;
+  logic rst_smp_n = 0;
+  logic rst_lnk_n = 0;
+  logic rst_apb_n = 0;
+  logic [31:0] cnv_tx [CHANNELS];
+  logic [31:0] cnv_obs [CHANNELS];
+  logic cnv_valid [CHANNELS];
+  logic cnv_frame = 0;
+  logic [31:0] m_axis_tdata;
+  logic m_axis_tvalid;
+  logic m_axis_tlast;
+  logic m_axis_tready = 1;
+  logic apb_psel = 0;
+  logic apb_penable = 0;
+  logic apb_pwrite = 0;
+  logic [11:0] apb_paddr = 0;
+  logic [31:0] apb_pwdata = 0;
+  logic [31:0] apb_prdata;
+  logic apb_pready;
+  logic apb_pslverr;
+  logic apb_irq;
+  logic [7:0] scan_out;
+
+  dpdcap_top #(
+    .NUM_CORRELATORS (CORRELATORS)
+  ) dut (
+    .cnv_tx_0      (cnv_tx[0]),
+    .cnv_obs_0     (cnv_obs[0]),
+    .cnv_valid_0   (cnv_valid[0]),
+    .cnv_tx_1      (cnv_tx[1]),
+    .cnv_obs_1     (cnv_obs[1]),
+    .cnv_valid_1   (cnv_valid[1]),
+    .cnv_tx_2      (cnv_tx[2]),
+    .cnv_obs_2     (cnv_obs[2]),
+    .cnv_valid_2   (cnv_valid[2]),
+    .cnv_tx_3      (cnv_tx[3]),
+    .cnv_obs_3     (cnv_obs[3]),
+    .cnv_valid_3   (cnv_valid[3]),
+    .cnv_frame     (cnv_frame),
+    .smp_w         (smp_w),
+    .smp_n         (smp_n),
+    .rst_smp_n     (rst_smp_n),
+    .lnk_clk       (lnk_clk),
+    .rst_lnk_n     (rst_lnk_n),
+    .m_axis_tdata  (m_axis_tdata),
+    .m_axis_tvalid (m_axis_tvalid),
+    .m_axis_tlast  (m_axis_tlast),
+    .m_axis_tready (m_axis_tready),
+    .pclk          (pclk),
+    .rst_apb_n     (rst_apb_n),
+    .apb_psel      (apb_psel),
+    .apb_penable   (apb_penable),
+    .apb_pwrite    (apb_pwrite),
+    .apb_paddr     (apb_paddr),
+    .apb_pwdata    (apb_pwdata),
+    .apb_prdata    (apb_prdata),
+    .apb_pready    (apb_pready),
+    .apb_pslverr   (apb_pslverr),
+    .apb_irq       (apb_irq),
+    .scan_clk      (scan_clk),
+    .scan_mode     (1'b0),
+    .scan_en       (1'b0),
+    .scan_in       (8'd0),
+    .scan_out      (scan_out)
+  );
+
+  int errors = 0;
+  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
+
+  function automatic logic [31:0] random32();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 7;
+    random_state ^= random_state << 17;
+    return random_state[47:16];
+  endfunction
+
+  function automatic void fail(string text);
+    errors++;
+    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
+  endfunction
+
+  // clocks
+
+  always #4.34 smp_w = ~smp_w;
+  always #8.68 smp_n = ~smp_n;
+  always #5.0 lnk_clk = ~lnk_clk;
+  always #10.0 pclk = ~pclk;
+  always #20.0 scan_clk = ~scan_clk;
+
+  // samples
+  // every pair is valid from the first sample on, so sample k is the k-th pair driven
+
+  logic [31:0] transmit [CHANNELS][STREAM_LENGTH];
+  logic [31:0] observation [CHANNELS][STREAM_LENGTH];
+  bit feeding = 0;
+  bit strobe_request = 0;
+  int sample_count = 0;
+  int strobe_first = -1;
+
+  initial begin : sample_driver
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      cnv_valid[channel] = 0;
+      cnv_tx[channel] = 0;
+      cnv_obs[channel] = 0;
+      for (int k = 0; k < STREAM_LENGTH; k++) begin
+        transmit[channel][k] = random32();
+        observation[channel][k] = random32();
+      end
+    end
+    forever begin
+      @(posedge smp_w);
+      #1.0;
+      cnv_frame = 0;
+      if (strobe_request) begin
+        // the strobe's edge 0 takes sample_count, so word 0 is the sample of edge -2
+        cnv_frame = 1;
+        strobe_first = sample_count - 2;
+        strobe_request = 0;
+      end
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        cnv_valid[channel] = feeding;
+        cnv_tx[channel] = feeding ? transmit[channel][sample_count] : random32();
+        cnv_obs[channel] = feeding ? observation[channel][sample_count] : random32();
+      end
+      if (feeding)
+        sample_count++;
+    end
+  end
+
+  task automatic wait_samples(int count);
+    int target;
+    target = sample_count + count;
+    while (sample_count < target)
+      @(posedge smp_w);
+  endtask
+
+  // reference, phase 0: u[k] = t[k - 17], f[k] = o[k - D - 1]
+
+  function automatic int magnitude(logic [31:0] word);
+    int in_phase;
+    int quadrature;
+    in_phase = int'($signed(word[31:16]));
+    quadrature = int'($signed(word[15:0]));
+    if (in_phase < 0)
+      in_phase = -in_phase;
+    if (quadrature < 0)
+      quadrature = -quadrature;
+    if (in_phase > quadrature)
+      return in_phase + (quadrature >> 1);
+    return quadrature + (in_phase >> 1);
+  endfunction
+
+  function automatic longint transmit_magnitude(int channel, int k);
+    if (k - 17 < 0)
+      return 0;
+    return longint'(magnitude(transmit[channel][k - 17]));
+  endfunction
+
+  function automatic longint observation_magnitude(int channel, int k, int delay);
+    if (k - delay - 1 < 0)
+      return 0;
+    return longint'(magnitude(observation[channel][k - delay - 1]));
+  endfunction
+
+  function automatic longint correlation(int channel, int first, int delay, int lag);
+    longint total = 0;
+    for (int n = first; n < first + SAMPLES; n++)
+      total += transmit_magnitude(channel, n - 16) * observation_magnitude(channel, n - 16 + lag, delay);
+    return total;
+  endfunction
+
+  function automatic longint transmit_sum(int channel, int first);
+    longint total = 0;
+    for (int n = first; n < first + SAMPLES; n++)
+      total += transmit_magnitude(channel, n - 16);
+    return total;
+  endfunction
+
+  function automatic longint observation_sum(int channel, int first, int delay);
+    longint total = 0;
+    for (int n = first; n < first + SAMPLES; n++)
+      total += observation_magnitude(channel, n - 16, delay);
+    return total;
+  endfunction
+
+  function automatic string measured_lag(int channel, int first, int delay, longint value);
+    for (int lag = -16; lag < 16; lag++)
+      if (value == correlation(channel, first, delay, lag))
+        return $sformatf("the correlation at lag %0d", lag);
+    return value == 0 ? "zero" : "no lag's correlation";
+  endfunction
+
+  // APB master
+
+  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
+                              output logic [31:0] read_data, output bit error);
+    int waits = 0;
+    @(posedge pclk);
+    #1.0;
+    apb_psel = 1;
+    apb_penable = 0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = write_data;
+    @(posedge pclk);
+    #1.0;
+    apb_penable = 1;
+    forever begin
+      @(posedge pclk);
+      if (apb_pready === 1 || waits > 8)
+        break;
+      waits++;
+    end
+    read_data = apb_prdata;
+    error = apb_pslverr === 1;
+    if (apb_pready !== 1)
+      fail($sformatf("APB transfer to 0x%03h never completed", address));
+    #1.0;
+    apb_psel = 0;
+    apb_penable = 0;
+    apb_pwrite = 0;
+  endtask
+
+  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
+    logic [31:0] unused;
+    bit error;
+    apb_transfer(1, address, data, unused, error);
+    if (error != expect_error)
+      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, address, error, expect_error));
+  endtask
+
+  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
+    bit error;
+    apb_transfer(0, address, 0, data, error);
+    if (error)
+      fail($sformatf("read of 0x%03h failed", address));
+  endtask
+
+  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
+    logic [31:0] data;
+    apb_read(address, data);
+    if (data !== expected)
+      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, expected));
+  endtask
+
+  task automatic wait_status(int bit_number, bit level, string what);
+    logic [31:0] status;
+    real start;
+    start = $realtime;
+    forever begin
+      apb_read(ADDR_STATUS, status);
+      if (status[bit_number] == level)
+        break;
+      if ($realtime - start > 100000.0) begin
+        fail($sformatf("%s: STATUS bit %0d never read %0d", what, bit_number, level));
+        break;
+      end
+    end
+  endtask
+
+  // stream: count frames and check each header's marker, channel, window and set number
+
+  int frames = 0;
+  int frame_word = 0;
+  int frame_window [SETS * CHANNELS];
+
+  always @(posedge lnk_clk) begin
+    if (rst_lnk_n && m_axis_tvalid === 1 && m_axis_tready) begin
+      if (frame_word == 0) begin
+        if (m_axis_tdata[31:24] != 8'hD5 || int'(m_axis_tdata[23:22]) != frames % CHANNELS ||
+            int'(m_axis_tdata[15:0]) != frames / CHANNELS)
+          fail($sformatf("frame %0d begins with 0x%08h", frames, m_axis_tdata));
+        if (frames < SETS * CHANNELS)
+          frame_window[frames] = int'(m_axis_tdata[19:16]);
+      end
+      if (m_axis_tlast !== (frame_word == FRAME_WORDS - 1))
+        fail($sformatf("m_axis_tlast %b on word %0d of frame %0d", m_axis_tlast, frame_word, frames));
+      frame_word = m_axis_tlast === 1 ? 0 : frame_word + 1;
+      if (m_axis_tlast === 1)
+        frames++;
+    end
+  end
+
+  // one capture set and its results
+
+  int delay [CHANNELS] = '{0, 5, 11, 16};
+
+  task automatic capture_set(int set_number, int window);
+    int first;
+    int mismatches = 0;
+    logic [31:0] low;
+    logic [31:0] high;
+    longint value;
+    longint expected;
+
+    wait_samples(100);
+    strobe_request = 1;
+    wait (strobe_request == 0);
+    first = strobe_first;
+    wait_status(2, 1, $sformatf("set %0d", set_number));
+
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      logic [11:0] base;
+      base = ADDR_RESULTS + 12'(channel * 'h80);
+      apb_expect(base, 32'(window), $sformatf("RES_%0d_WINDOW of set %0d", channel, set_number));
+      apb_expect(base + 12'h4, 32'(transmit_sum(channel, first)), $sformatf("RES_%0d_SUM_TX of set %0d", channel, set_number));
+      apb_expect(base + 12'h8, 32'(observation_sum(channel, first, delay[channel])),
+                 $sformatf("RES_%0d_SUM_OBS of set %0d", channel, set_number));
+      for (int j = 0; j < CORRELATORS; j++) begin
+        int lag;
+        lag = -16 + window * CORRELATORS + j;
+        apb_read(base + 12'(8 * j + 'h10), low);
+        apb_read(base + 12'(8 * j + 'h14), high);
+        value = longint'({high[8:0], low});
+        expected = correlation(channel, first, delay[channel], lag);
+        if (high[31:9] != 0 || value != expected) begin
+          mismatches++;
+          fail($sformatf("set %0d, channel %0d, window %0d: RES_%0d_CORR_%0d reads %0d (%s), expected %0d at lag %0d",
+                         set_number, channel, window, channel, j, {high, low},
+                         measured_lag(channel, first, delay[channel], value), expected, lag));
+        end
+      end
+    end
+    if (mismatches == 0)
+      $display("[%0.3f ns] set %0d, window %0d: lags %0d to %0d match in every channel", $realtime, set_number,
+               window, -16 + window * CORRELATORS, -16 + window * CORRELATORS + CORRELATORS - 1);
+
+    apb_write(ADDR_IRQ_STATUS, 32'h1);
+    wait_status(2, 0, $sformatf("release of set %0d", set_number));
+    wait (frames >= (set_number + 1) * CHANNELS);
+  endtask
+
+  initial begin : watchdog
+    #2000000.0;
+    fail("watchdog: the run did not finish within 2 ms of simulated time");
+    $finish;
+  end
+
+  initial begin : main
+    #40.0;
+    rst_lnk_n = 1;
+    #30.3;
+    rst_smp_n = 1;
+    #10.0;
+    rst_apb_n = 1;
+    #300.0;
+
+    apb_expect(ADDR_ID, {24'h444350, 8'(CORRELATORS)}, "ID");
+    apb_write(ADDR_WINDOW, 32'(WINDOWS), 1);
+    apb_write(ADDR_WINDOW, 32'hF, 1);
+    apb_write(ADDR_WINDOW, 32'(WINDOWS - 1));
+    apb_expect(ADDR_WINDOW, 32'(WINDOWS - 1), "WINDOW");
+
+    feeding = 1;
+    apb_write(ADDR_CTRL, 32'h4);
+    apb_write(ADDR_WINDOW, 32'(FIRST_WINDOW));
+    for (int channel = 0; channel < CHANNELS; channel++)
+      apb_write(ADDR_ALIGN + 12'(4 * channel), 32'(delay[channel]));
+    apb_write(ADDR_COMMAND, 32'h1);
+    wait_status(0, 0, "apply");
+
+    for (int set_number = 0; set_number < SETS; set_number++)
+      capture_set(set_number, (FIRST_WINDOW + set_number) % WINDOWS);
+
+    for (int i = 0; i < SETS * CHANNELS; i++)
+      if (frame_window[i] != (FIRST_WINDOW + i / CHANNELS) % WINDOWS)
+        fail($sformatf("frame %0d carries window %0d", i, frame_window[i]));
+    apb_expect(ADDR_DROP_COUNT, 0, "DROP_COUNT");
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/dpdcap_tb.sv b/tb/dpdcap_tb.sv
--- a/tb/dpdcap_tb.sv
+++ b/tb/dpdcap_tb.sv
@@ -22,6 +22,17 @@
   localparam real ONE_CLEAR_LAST_NS = 160.0;
   localparam real TWO_CLEARS_FIRST_NS = 250.0;
   localparam real TWO_CLEARS_LAST_NS = 280.0;
+  localparam int HELD_RESET_ROUNDS = 5;
+  localparam real HELD_RESET_FIRST_NS = 150.0;
+  localparam real HELD_RESET_LAST_NS = 750.0;
+  localparam real HELD_RESET_BEFORE_NS = 30.0;
+  localparam real HELD_RESET_AFTER_NS = 210.0;
+  localparam int CAPTURE_DONE_EDGE = 6 + SAMPLES - 1;
+  localparam int PADDING_WORDS_LEFT = 36;
+  localparam real SECOND_RESET_FIRST_NS = 135.0;
+  localparam real SECOND_RESET_LAST_NS = 230.0;
+  localparam real SECOND_RESET_STEP_NS = 5.0;
+  localparam real SECOND_RESET_NS = 80.0;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -981,6 +992,12 @@
   bit frame_padding = 0;
   int frame_errors = 0;
 
+  bit padding_watch = 0;
+  int padded_frame_words = -1;
+  real padded_frame_ns = 0.0;
+  logic [31:0] word_after_padding = 0;
+  real word_after_padding_ns = 0.0;
+
   int set_first_edge = 0;
   bit set_tready_low = 0;
   bit measure_sets = 0;
@@ -1184,6 +1201,11 @@
     if (frame_errors > 4)
       fail($sformatf("frame of channel %0d had %0d wrong words", frame_channel, frame_errors));
     frames_checked++;
+    if (frame_padding) begin
+      padding_watch = 1;
+      padded_frame_words = words_received;
+      padded_frame_ns = now_ns();
+    end
     next_channel[frame_context] = (frame_channel + 1) % CHANNELS;
     if (frame_channel == 3 && frame_strobe >= 0) begin
       strobes[frame_strobe].settled_edge = smp_edge + 16;
@@ -1201,6 +1223,11 @@
   function automatic void axi_word(logic [31:0] data, logic last, int edge_number);
     int position;
     words_received++;
+    if (padding_watch) begin
+      padding_watch = 0;
+      word_after_padding = data;
+      word_after_padding_ns = now_ns();
+    end
     if (frame_words == 0) begin
       frame_context = now_ns() < old_frames_until ? 1 : 0;
       frame_padding = 0;
@@ -1580,22 +1607,25 @@
     end
   endtask
 
-  task automatic pulse_sample_reset();
-    settle_start(70.0, period_w, period_w / 2.0);
+  real sample_reset_fall_ns = 0.0;
+
+  task automatic pulse_sample_reset(real length = 70.0);
+    settle_start(length, period_w, period_w / 2.0);
     note("rst_smp_n asserted");
     rst_smp_n = 0;
+    sample_reset_fall_ns = now_ns();
     sample_reset_bookkeeping(0);
-    #70.0;
+    #(length);
     sample_reset_release();
     note("rst_smp_n released");
   endtask
 
-  task automatic pulse_link_reset();
-    settle_start(40.0, 10.0, 5.0);
+  task automatic pulse_link_reset(real length = 40.0);
+    settle_start(length, 10.0, 5.0);
     note("rst_lnk_n asserted");
     rst_lnk_n = 0;
     checker_link_reset();
-    #40.0;
+    #(length);
     link_reset_release();
     note("rst_lnk_n released");
   endtask
@@ -1823,8 +1853,58 @@
     wait_set_received(last_started_strobe(), 100000.0);
   endtask
 
+  // after the padded frame, nothing until the FIFO is cleared, then channel 0 of the first set started
+  task automatic frame_after_padding(int try_number, int index, int base);
+    logic [31:0] word;
+    wait_words(base + 4, 100000.0);
+    word = word_after_padding;
+    if (word[31:24] != 8'hD5 || word[23:22] != 0 || word[15:0] != 0 || word_after_padding_ns < strobes[index].time_ns)
+      fail($sformatf("try %0d: the frame after the padded frame begins with 0x%08h at %0.3f ns, expected the header of channel 0, set 0 of strobe %0d",
+                     try_number, word, word_after_padding_ns, index));
+    else if (strobes[index].state != STATE_STARTED || strobes[index].set_number != 0)
+      fail($sformatf("try %0d: the frame after the padded frame is not channel 0 of the set of strobe %0d", try_number, index));
+  endtask
+
+  // two sample resets close together while frame 0 of a set is open on the stream with 36 words left.
+  // The second reset's clear reaches the link side about one lnk_clk period later for every 10 ns of
+  // the gap, so the sweep in 5 ns steps brings it onto the edge that loads the padding's last word in
+  // several tries.
+  task automatic sample_resets_in_frame(int try_number, real gap_ns, inout int index, inout int base);
+    real first_ns;
+    real second_ns;
+    int padded_end;
+
+    wait_words(base + FRAME_WORDS - PADDING_WORDS_LEFT, 100000.0);
+    padding_watch = 0;
+    padded_frame_words = -1;
+    pulse_sample_reset();
+    first_ns = sample_reset_fall_ns;
+    #(first_ns + gap_ns - now_ns());
+    pulse_sample_reset(SECOND_RESET_NS);
+    second_ns = sample_reset_fall_ns;
+    padded_end = base + FRAME_WORDS;
+    wait_words(padded_end, 5000.0);
+    #(500.0);
+    note($sformatf("try %0d: second rst_smp_n %0.3f ns after the first, frame 0 of strobe %0d padded to its end %0.3f ns after the first",
+                   try_number, second_ns - first_ns, index, padded_frame_ns - first_ns));
+    if (padded_frame_words != padded_end)
+      fail($sformatf("try %0d: frame 0 of strobe %0d, open at the sample reset, was not padded", try_number, index));
+    else if (!padding_watch)
+      fail($sformatf("try %0d: word 0x%08h at %0.3f ns follows the padded frame before any set was started, second rst_smp_n %0.3f ns after the first",
+                     try_number, word_after_padding, word_after_padding_ns, second_ns - first_ns));
+
+    apply_settings(random_settings(0, MODE_CONTINUOUS));
+    base = words_received;
+    strobe_when_safe();
+    index = last_strobe();
+    frame_after_padding(try_number, index, base);
+  endtask
+
   task automatic test_reset_smp();
     settings_t settings;
+    int index;
+    int base;
+    real gap;
     real handshake;
     real start;
     real delay;
@@ -1890,6 +1970,16 @@
 
     for (int edges = 1; edges <= 16 && errors == 0; edges++)
       link_stop_across_sample_reset(edges);
+
+    wait_set_received(last_started_strobe());
+    base = words_received;
+    strobe_when_safe();
+    index = last_strobe();
+    gap = SECOND_RESET_FIRST_NS;
+    for (int try_number = 1; gap <= SECOND_RESET_LAST_NS + 0.001 && errors == 0; try_number++) begin
+      sample_resets_in_frame(try_number, gap, index, base);
+      gap += SECOND_RESET_STEP_NS;
+    end
   endtask
 
   // a sample reset that meets the clear of a link reset while the write side waits for the acknowledge.
@@ -1972,6 +2062,58 @@
     wait_set_received(last_started_strobe(), 100000.0);
   endtask
 
+  // a link reset longer than one clear handshake that is still low when a capture completes, with the
+  // stream idle and the FIFO empty. The framer was writing no set when the reset came, so the set must
+  // leave whole after the clear.
+  task automatic link_reset_over_completion(int round_number, real length);
+    int index;
+    int expected_set;
+    int done_edge;
+    real done_ns;
+    real latest_ns;
+    real before_ns;
+    real fall_ns;
+
+    wait_set_received(last_started_strobe());
+    expected_set = current_set[0] + 1;
+    strobe_when_safe();
+    index = last_strobe();
+
+    // with every cnv_valid high, word 0 is the sample of edge -2 and word 511 is written at edge 517
+    done_edge = strobes[index].edge_number + CAPTURE_DONE_EDGE;
+    wait_sample_edges(done_edge - 120 - smp_edge);
+    @(posedge smp_w);
+    #0.1;
+    done_ns = now_ns() - 0.1 + real'(done_edge - smp_edge) * period_w;
+    // the reset falls at least 30 ns before the completion and stays low for 210 ns after it, or for
+    // 100 ns in the shortest round, so that the set is ready to leave while the reset is still low
+    latest_ns = length - HELD_RESET_AFTER_NS;
+    if (latest_ns < HELD_RESET_BEFORE_NS + 20.0)
+      latest_ns = HELD_RESET_BEFORE_NS + 20.0;
+    before_ns = real'(random_range(int'(HELD_RESET_BEFORE_NS), int'(latest_ns)));
+    #(done_ns - before_ns - now_ns());
+    fall_ns = now_ns();
+    pulse_link_reset(length);
+    note($sformatf("long reset %0d: rst_lnk_n low for %0.3f ns from %0.3f ns before the capture of strobe %0d completed",
+                   round_number, now_ns() - fall_ns, done_ns - fall_ns, index));
+    if (strobes[index].capture_done_edge != done_edge)
+      fail($sformatf("long reset %0d: capture of strobe %0d completed at edge %0d, not at edge %0d as planned",
+                     round_number, index, strobes[index].capture_done_edge, done_edge));
+
+    wait_set_received(index, 100000.0);
+    if (strobes[index].state != STATE_STARTED) begin
+      fail($sformatf("long reset %0d: the set of strobe %0d, complete during a link reset of %0.3f ns, never left",
+                     round_number, index, length));
+      strobes[index].state = STATE_LOST;
+      strobes[index].settled_edge = smp_edge;
+    end else if (strobes[index].set_number != expected_set) begin
+      fail($sformatf("long reset %0d: the set of strobe %0d left as set %0d, expected set %0d",
+                     round_number, index, strobes[index].set_number, expected_set));
+    end else begin
+      note($sformatf("long reset %0d: set %0d left whole after the link reset", round_number, expected_set));
+    end
+  endtask
+
   task automatic test_reset_lnk();
     settings_t settings;
     random_valid(85, 100);
@@ -2004,6 +2146,11 @@
 
     for (int round_number = 1; round_number <= CLEAR_ROUNDS && errors == 0; round_number++)
       sample_reset_in_link_clear(round_number);
+
+    random_valid(100, 100);
+    for (int round_number = 1; round_number <= HELD_RESET_ROUNDS && errors == 0; round_number++)
+      link_reset_over_completion(round_number, HELD_RESET_FIRST_NS + (HELD_RESET_LAST_NS - HELD_RESET_FIRST_NS) *
+                                 real'(round_number - 1) / real'(HELD_RESET_ROUNDS - 1));
   endtask
 
   task automatic test_reset_apb();
