`timescale 1ns/1ps

module switchover_tb;

  localparam int CHANNELS = 4;
  localparam int STREAM_LENGTH = 16384;
  localparam int FRAME_WORDS = 1028;
  localparam int HISTORY = 256;
  localparam int PROBES = 3;
  localparam real PERIOD_W = 8.68;
  localparam real PERIOD_N = 17.36;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_WINDOW = 12'h008;
  localparam logic [11:0] ADDR_COMMAND = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ALIGN = 12'h020;

  localparam int MODE_SINGLE = 1;

  // ports

  logic smp_w = 0;
  logic smp_n = 0;
  logic lnk_clk = 0;
  logic pclk = 0;
  logic rst_smp_n = 0;
  logic rst_lnk_n = 0;
  logic rst_apb_n = 0;
  logic [31:0] cnv_tx [CHANNELS];
  logic [31:0] cnv_obs [CHANNELS];
  logic cnv_valid [CHANNELS];
  logic cnv_frame = 0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [7:0] scan_out;

  dpdcap_top dut (
    .cnv_tx_0      (cnv_tx[0]),
    .cnv_obs_0     (cnv_obs[0]),
    .cnv_valid_0   (cnv_valid[0]),
    .cnv_tx_1      (cnv_tx[1]),
    .cnv_obs_1     (cnv_obs[1]),
    .cnv_valid_1   (cnv_valid[1]),
    .cnv_tx_2      (cnv_tx[2]),
    .cnv_obs_2     (cnv_obs[2]),
    .cnv_valid_2   (cnv_valid[2]),
    .cnv_tx_3      (cnv_tx[3]),
    .cnv_obs_3     (cnv_obs[3]),
    .cnv_valid_3   (cnv_valid[3]),
    .cnv_frame     (cnv_frame),
    .smp_w         (smp_w),
    .smp_n         (smp_n),
    .rst_smp_n     (rst_smp_n),
    .lnk_clk       (lnk_clk),
    .rst_lnk_n     (rst_lnk_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .rst_apb_n     (rst_apb_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // run control

  int seed = 1;
  int switches = 16;
  int errors = 0;
  string sdf_file;
  string stream_folder;
  string dump_file;
  int dump;
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_ns(real high);
    return real'(random32() % 1000000) / 1000000.0 * high;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
    else
      $display("note: no SDF given, the top runs without delays");
  end

  // clocks
  // Each generator can stretch one low phase by a set amount, so that the clock about to be selected
  // meets the running one at a chosen phase. Stretching never shortens a phase of either clock.

  bit clocks_on = 0;
  real stretch_w = 0.0;
  real stretch_n = 0.0;
  real rise_w = 0.0;
  real rise_n = 0.0;

  initial begin
    wait (clocks_on);
    forever begin
      real extra;
      smp_w = 1;
      rise_w = $realtime;
      #(PERIOD_W / 2.0);
      smp_w = 0;
      extra = stretch_w;
      stretch_w = 0.0;
      #(PERIOD_W / 2.0 + extra);
    end
  end

  initial begin
    wait (clocks_on);
    #(random_ns(PERIOD_N));
    forever begin
      real extra;
      smp_n = 1;
      rise_n = $realtime;
      #(PERIOD_N / 2.0);
      smp_n = 0;
      extra = stretch_n;
      stretch_n = 0.0;
      #(PERIOD_N / 2.0 + extra);
    end
  end

  initial begin
    wait (clocks_on);
    #(random_ns(10.0));
    forever #5.0 lnk_clk = ~lnk_clk;
  end

  initial begin
    wait (clocks_on);
    #(random_ns(20.0));
    forever #10.0 pclk = ~pclk;
  end

  // smp_n rises this far after the last rise of smp_w, modulo a period of smp_w
  function automatic real relative_phase();
    real phase;
    phase = rise_n - rise_w;
    return phase - PERIOD_W * $floor(phase / PERIOD_W);
  endfunction

  task automatic set_phase(bit narrow_selected_next, real target);
    real shift;
    if (narrow_selected_next) begin
      shift = target - relative_phase();
      shift = shift - PERIOD_W * $floor(shift / PERIOD_W);
      stretch_n = shift;
      wait (stretch_n == 0.0);
    end else begin
      shift = relative_phase() - target;
      shift = shift - PERIOD_W * $floor(shift / PERIOD_W);
      stretch_w = shift;
      wait (stretch_w == 0.0);
    end
    @(posedge smp_w);
    @(posedge smp_n);
  endtask

  // converter streams

  logic [63:0] stream_memory [CHANNELS * STREAM_LENGTH];
  bit drive_narrow = 0;
  bit hold_inputs = 1;
  bit strobe_request = 0;
  int port_edge = 0;
  int sample_index [CHANNELS];
  int history [CHANNELS][HISTORY];
  int strobe_edge = -1;
  int first_sample [CHANNELS];

  function automatic void drive_edge(int edge_number);
    if (hold_inputs) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        history[channel][edge_number % HISTORY] = sample_index[channel];
        cnv_valid[channel] = 0;
      end
      cnv_frame = 0;
      return;
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      bit valid;
      logic [63:0] pair;
      valid = random32() % 100 < 85;
      history[channel][edge_number % HISTORY] = sample_index[channel];
      pair = stream_memory[channel * STREAM_LENGTH + sample_index[channel] % STREAM_LENGTH];
      cnv_valid[channel] = valid;
      if (valid) begin
        cnv_tx[channel] = pair[63:32];
        cnv_obs[channel] = pair[31:0];
        sample_index[channel]++;
      end else begin
        cnv_tx[channel] = random32();
        cnv_obs[channel] = random32();
      end
    end

    // word 0 of each capture is the first sample that the port register takes two edges before the strobe
    cnv_frame = 0;
    if (strobe_request && strobe_edge < 0) begin
      cnv_frame = 1;
      strobe_edge = edge_number;
      for (int channel = 0; channel < CHANNELS; channel++)
        first_sample[channel] = history[channel][(edge_number - 2) % HISTORY];
      strobe_request = 0;
    end
  endfunction

  // Inputs change once a cycle, in the middle of the 0.4 ns to 4.3 ns window after the edge that
  // launches them, so that the result rests on the clock switch and not on input timing margins.
  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cnv_valid[channel] = 0;
      cnv_tx[channel] = 0;
      cnv_obs[channel] = 0;
      sample_index[channel] = 0;
    end
    wait (clocks_on);
    forever begin
      if (drive_narrow)
        @(posedge smp_n);
      else
        @(posedge smp_w);
      port_edge++;
      #2.35;
      drive_edge(port_edge + 1);
    end
  end

  task automatic wait_port_edges(int count);
    int target;
    target = port_edge + count;
    while (port_edge < target)
      @(posedge smp_w or posedge smp_n);
  endtask

  // APB master

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waits;
    bit ready;
    bit error;
    @(posedge pclk);
    #1.0;
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      ready = apb_pready === 1;
      error = apb_pslverr !== 0;
      read_data = apb_prdata;
      @(posedge pclk);
      if (ready || waits > 4)
        break;
      waits++;
    end
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    if (!ready)
      fail($sformatf("APB transfer to 0x%03h never completed", address));
    if (error)
      fail($sformatf("APB transfer to 0x%03h failed", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1, address, data, unused);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_transfer(0, address, 0, data);
  endtask

  // stream sink

  int words_in_frame = 0;
  int frames_received = 0;

  initial begin
    wait (clocks_on);
    forever begin
      @(posedge lnk_clk);
      #1.0;
      m_axis_tready = 1;
    end
  end

  always @(posedge lnk_clk) begin
    if (rst_lnk_n && m_axis_tvalid !== 0 && m_axis_tready) begin
      if (^{m_axis_tvalid, m_axis_tlast, m_axis_tdata} === 1'bx)
        fail($sformatf("unknown value on the stream: tvalid %b tlast %b tdata %h", m_axis_tvalid, m_axis_tlast,
                       m_axis_tdata));
      if (words_in_frame == 0)
        $fwrite(dump, "FRAME %0d", frames_received);
      $fwrite(dump, " %08h", m_axis_tdata);
      words_in_frame++;
      if (m_axis_tlast !== (words_in_frame == FRAME_WORDS))
        fail($sformatf("m_axis_tlast is %b on word %0d of frame %0d", m_axis_tlast, words_in_frame - 1,
                       frames_received));
      if (m_axis_tlast === 1 || words_in_frame == FRAME_WORDS) begin
        $fwrite(dump, "\n");
        words_in_frame = 0;
        frames_received++;
      end
    end
  end

  // phase measurement at the port, the glitch-free mux output and the clock pin of channel 0
  // Rise and fall delays differ along the clock path, so each probe's reference is the shortest high and
  // low phase of smp_w that it shows in steady wide operation before the first switch.

  wire [PROBES-1:0] probe = {dut.u_channel_0.smp_clk, dut.\u_clocking/smp_mux_clk , smp_w};
  string probe_name [PROBES];
  bit measuring = 0;
  bit steady_wide = 0;
  bit referenced = 0;
  real last_edge [PROBES];
  real last_rise [PROBES];
  real period [PROBES];
  real shortest [PROBES][2];
  real shortest_at [PROBES][2];
  real steady_shortest [PROBES][2];
  real reference [PROBES][2];
  real latency [PROBES];
  real switch_shortest [2];
  int short_phases [PROBES];
  int unknown_levels [PROBES];

  initial begin
    probe_name[0] = "smp_w_port";
    probe_name[1] = "mux_output";
    probe_name[2] = "channel_0_pin";
    for (int index = 0; index < PROBES; index++) begin
      last_edge[index] = -1.0;
      last_rise[index] = -1.0;
      period[index] = 0.0;
      latency[index] = 0.0;
      short_phases[index] = 0;
      unknown_levels[index] = 0;
      for (int level = 0; level < 2; level++) begin
        shortest[index][level] = 1.0e9;
        shortest_at[index][level] = 0.0;
        steady_shortest[index][level] = 1.0e9;
      end
    end
  end

  function automatic void take_reference();
    for (int index = 0; index < PROBES; index++)
      for (int level = 0; level < 2; level++)
        reference[index][level] = steady_shortest[index][level];
    referenced = 1;
  endfunction

  // level is the level of the phase that has just ended
  function automatic void measure(int index, logic value);
    real length;
    int level;
    if (!measuring)
      return;
    if (value !== 0 && value !== 1) begin
      unknown_levels[index]++;
      if (unknown_levels[index] <= 4)
        fail($sformatf("%s is unknown", probe_name[index]));
      last_edge[index] = -1.0;
      return;
    end
    if (value === 1) begin
      if (last_rise[index] >= 0.0)
        period[index] = $realtime - last_rise[index];
      last_rise[index] = $realtime;
      if (steady_wide)
        latency[index] = $realtime - rise_w;
    end
    if (last_edge[index] >= 0.0) begin
      length = $realtime - last_edge[index];
      level = value === 1 ? 0 : 1;
      if (length < shortest[index][level]) begin
        shortest[index][level] = length;
        shortest_at[index][level] = $realtime;
      end
      if (steady_wide && length < steady_shortest[index][level])
        steady_shortest[index][level] = length;
      if (index == 1 && length < switch_shortest[level])
        switch_shortest[level] = length;
      if (referenced && length < reference[index][level] - 0.001) begin
        short_phases[index]++;
        if (short_phases[index] <= 10)
          $display("SHORT %s %s phase of %0.4f ns ending at %0.3f ns", probe_name[index], level ? "high" : "low",
                   length, $realtime);
      end
    end
    last_edge[index] = $realtime;
  endfunction

  for (genvar index = 0; index < PROBES; index++) begin : g_probe
    always @(probe[index])
      measure(index, probe[index]);
  end

  // switches and captures

  int correlators = 0;

  // The switches of each direction take one phase from each of as many equal slices of smp_w's period,
  // in random order, so that any window of phases wider than two slices is met at least once.
  localparam int MAX_SLICES = 128;
  int slices [2][MAX_SLICES];

  function automatic int direction_count(bit narrow);
    return narrow ? (switches + 1) / 2 : switches / 2;
  endfunction

  function automatic void shuffle_slices();
    int other;
    int kept;
    for (int narrow = 0; narrow < 2; narrow++) begin
      for (int index = 0; index < direction_count(narrow); index++)
        slices[narrow][index] = index;
      for (int index = direction_count(narrow) - 1; index > 0; index--) begin
        other = random_range(0, index);
        kept = slices[narrow][index];
        slices[narrow][index] = slices[narrow][other];
        slices[narrow][other] = kept;
      end
    end
  endfunction

  // shortest phases at the mux output from the start of one switch to the start of the next
  function automatic void report_switch(int number);
    if (number >= 0)
      $display("MUX_PHASES %0d shortest_high %0.4f shortest_low %0.4f", number, switch_shortest[1],
               switch_shortest[0]);
    switch_shortest[0] = 1.0e9;
    switch_shortest[1] = 1.0e9;
  endfunction

  task automatic check_rate(bit narrow);
    real expected;
    expected = narrow ? PERIOD_N : PERIOD_W;
    for (int index = 1; index < PROBES; index++)
      if (period[index] < expected - 0.01 || period[index] > expected + 0.01)
        fail($sformatf("%s runs with a period of %0.3f ns, %0.3f ns expected", probe_name[index], period[index],
                       expected));
  endtask

  task automatic switch_rate(int number, bit narrow);
    real phase;
    real started;
    int window;
    int delay [CHANNELS];
    int phase_step [CHANNELS];
    logic [31:0] status;

    report_switch(number - 1);
    steady_wide = 0;
    hold_inputs = 1;
    wait_port_edges(4);
    phase = (real'(slices[narrow][number / 2]) + random_ns(1.0)) * PERIOD_W / direction_count(narrow);
    set_phase(narrow, phase);

    window = random_range(0, 32 / correlators - 1);
    apb_write(ADDR_CTRL, {16'b0, 8'd0, 5'b0, 2'(MODE_SINGLE), 1'(narrow)});
    apb_write(ADDR_WINDOW, 32'(window));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      delay[channel] = random_range(0, 16);
      phase_step[channel] = random_range(0, 15);
      apb_write(ADDR_ALIGN + 12'(4 * channel), {20'b0, 4'(phase_step[channel]), 3'b0, 5'(delay[channel])});
    end
    started = $realtime;
    apb_write(ADDR_COMMAND, 1);
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!status[0])
        break;
      if ($realtime - started > 200000.0) begin
        fail("STATUS.apply_busy never cleared");
        break;
      end
      #200.0;
    end
    if (status[1] !== narrow)
      fail($sformatf("STATUS shows rate %b after an apply of rate %0d", status[1], narrow));
    $display("SWITCH %0d to %s at %0.3f ns, smp_n %0.3f ns after smp_w, done at %0.3f ns", number,
             narrow ? "narrow" : "wide", started, phase, $realtime);
    $fwrite(dump, "SET %0d %0d %0d", number, narrow, window);
    for (int channel = 0; channel < CHANNELS; channel++)
      $fwrite(dump, " %0d %0d", delay[channel], phase_step[channel]);

    drive_narrow = narrow;
    wait_port_edges(2);
    hold_inputs = 0;
    steady_wide = !narrow;
  endtask

  task automatic capture(int number, bit narrow);
    int marks [CHANNELS];
    bit filled;
    real started;

    for (int channel = 0; channel < CHANNELS; channel++)
      marks[channel] = sample_index[channel];
    do begin
      wait_port_edges(1);
      filled = 1;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (sample_index[channel] < marks[channel] + 72)
          filled = 0;
    end while (!filled);
    check_rate(narrow);

    strobe_edge = -1;
    strobe_request = 1;
    wait (strobe_request == 0);
    for (int channel = 0; channel < CHANNELS; channel++)
      $fwrite(dump, " %0d", first_sample[channel]);
    $fwrite(dump, "\n");

    started = $realtime;
    while (frames_received < CHANNELS * (number + 1)) begin
      @(posedge lnk_clk);
      if ($realtime - started > 400000.0) begin
        fail($sformatf("set %0d: %0d of 4 frames arrived", number, frames_received - CHANNELS * number));
        break;
      end
    end
    $display("SET %0d received at %0.3f ns", number, $realtime);
  endtask

  initial begin
    logic [31:0] identity;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    if (!$value$plusargs("streams=%s", stream_folder) || !$value$plusargs("dump=%s", dump_file)) begin
      $display("FAIL: +streams and +dump are required");
      $finish;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    repeat (8)
      void'(random32());
    $display("SEED %0d", seed);
    if (switches < 2 || switches > 2 * MAX_SLICES) begin
      $display("FAIL: +switches=%0d is outside 2 to %0d", switches, 2 * MAX_SLICES);
      $finish;
    end
    shuffle_slices();
    for (int channel = 0; channel < CHANNELS; channel++)
      $readmemh($sformatf("%s/stream_%0d.hex", stream_folder, channel), stream_memory,
                channel * STREAM_LENGTH, channel * STREAM_LENGTH + STREAM_LENGTH - 1);
    dump = $fopen(dump_file, "w");

    // resets
    clocks_on = 1;
    #200.3;
    rst_apb_n = 1;
    rst_lnk_n = 1;
    #100.0;
    wait (smp_w == 0);
    #1.0;
    rst_smp_n = 1;
    measuring = 1;
    #1000.0;

    apb_read(ADDR_ID, identity);
    correlators = identity[7:0];
    if (identity[31:8] !== 24'h444350 || !(correlators == 2 || correlators == 4 || correlators == 8)) begin
      fail($sformatf("ID reads 0x%08h", identity));
      correlators = 2;
    end
    hold_inputs = 0;
    steady_wide = 1;
    wait_port_edges(200);

    take_reference();
    for (int number = 0; number < switches; number++) begin
      switch_rate(number, number % 2 == 0);
      capture(number, number % 2 == 0);
    end
    report_switch(switches - 1);
    measuring = 0;

    for (int index = 0; index < PROBES; index++)
      $display("PROBE %s shortest_high %0.4f high_at %0.3f shortest_low %0.4f low_at %0.3f steady_high %0.4f steady_low %0.4f latency %0.4f short %0d unknown %0d",
               probe_name[index], shortest[index][1], shortest_at[index][1], shortest[index][0],
               shortest_at[index][0], steady_shortest[index][1], steady_shortest[index][0], latency[index],
               short_phases[index], unknown_levels[index]);
    $display("FRAMES %0d", frames_received);
    $display("ERRORS %0d", errors);
    $fclose(dump);
    $display("SWITCHOVER_SIM END");
    $finish;
  end

endmodule
