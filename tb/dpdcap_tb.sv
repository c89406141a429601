`timescale 1ns/1ps

module dpdcap_tb;

  localparam int CHANNELS = 4;
  localparam int STREAM_LENGTH = 16384;
  localparam int SAMPLES = 512;
  localparam int CAPTURE_WORDS = 1024;
  localparam int FRAME_WORDS = 1028;
  localparam int SET_WORDS = 4112;
  localparam int LAGS = 32;
  localparam int HISTORY = 256;
  localparam int EDGE_RING = 65536;
  localparam int CHECK_LINES = 8192;
  localparam int SEARCH_LINES = CHANNELS * 16 * 34;
  localparam int FRAME_LINES = 4096;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_WINDOW = 12'h008;
  localparam logic [11:0] ADDR_COMMAND = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_ALIGN = 12'h020;
  localparam logic [11:0] ADDR_RESULTS = 12'h100;

  localparam int IRQ_RESULTS = 0;
  localparam int IRQ_APPLY_DONE = 1;
  localparam int IRQ_DROP = 2;
  localparam int IRQ_RESULTS_OVERRUN = 3;
  localparam int IRQ_APPLY_OVERRUN = 4;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_RATE = 1;
  localparam int STATUS_RESULTS = 2;

  localparam int MODE_OFF = 0;
  localparam int MODE_SINGLE = 1;
  localparam int MODE_CONTINUOUS = 2;

  localparam int TREADY_HIGH = 0;
  localparam int TREADY_LOW = 1;
  localparam int TREADY_RANDOM = 2;
  localparam int TREADY_BURSTS = 3;

  typedef enum int {KIND_NOT_COUNTED, KIND_START, KIND_DROP, KIND_EITHER} kind_t;
  typedef enum int {STATE_OPEN, STATE_STARTED, STATE_DROPPED, STATE_LOST} state_t;

  typedef struct {
    int rate;
    int mode;
    int divider;
    int window;
    int delay [CHANNELS];
    int phase [CHANNELS];
  } settings_t;

  typedef struct {
    int edge_number;
    real time_ns;
    int first_sample [CHANNELS];
    int sample_epoch;
    int apply_epoch;
    int counter;
    int total;
    kind_t kind;
    state_t state;
    settings_t settings;
    int set_number;
    int window;
    bit results_seen;
    bit aligned;
    int capture_done_edge;
    int settled_edge;
  } strobe_t;

  // ports

  logic smp_w = 0;
  logic smp_n = 0;
  logic lnk_clk = 0;
  logic pclk = 0;
  logic scan_clk = 0;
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
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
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
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control

  string test_name;
  int seed = 0;
  int errors = 0;
  bit clocks_running = 0;
  bit lnk_hold = 0;
  real period_w = 8.68;
  real period_n = 0.0;
  real offset_n = 0.0;
  longint unsigned random_state = 0;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random32() % 100 < percent;
  endfunction

  function automatic real now_ns();
    return $realtime;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", now_ns(), text);
    if (errors >= 25) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", now_ns(), text);
  endfunction

  // vector files

  logic [63:0] stream_memory [CHANNELS * STREAM_LENGTH];
  logic [15:0] coefficient_memory [64];
  logic [31:0] parameter_memory [16];
  logic [63:0] check_memory [CHECK_LINES];
  logic [63:0] search_memory [SEARCH_LINES];
  logic [63:0] frame_memory [FRAME_LINES];
  int segment_length = 0;
  int window_offset = 0;
  int loop_delay [CHANNELS] = '{default: 0};
  int search_delay [CHANNELS] = '{default: 0};
  int search_lag [CHANNELS] = '{default: 0};
  int correlators = 0;
  int windows = 0;

  task automatic load_vectors();
    for (int channel = 0; channel < CHANNELS; channel++)
      $readmemh($sformatf("tests/cases/stream_%0d.hex", channel), stream_memory,
                channel * STREAM_LENGTH, channel * STREAM_LENGTH + STREAM_LENGTH - 1);
    $readmemh("tests/cases/coefficients.hex", coefficient_memory);
    $readmemh("tests/cases/stream_params.hex", parameter_memory);
    $readmemh("tests/cases/model_check.hex", check_memory);
    $readmemh("tests/cases/search_expect.hex", search_memory);
    $readmemh("tests/cases/frame_check.hex", frame_memory);
    if (parameter_memory[0] != STREAM_LENGTH)
      fail($sformatf("stream length %0d in the vector files, %0d expected", parameter_memory[0], STREAM_LENGTH));
    segment_length = parameter_memory[1];
    window_offset = parameter_memory[2];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      loop_delay[channel] = parameter_memory[3 + channel];
      search_delay[channel] = parameter_memory[7 + channel];
      search_lag[channel] = $signed(parameter_memory[11 + channel]);
    end
  endtask

  // reference datapath

  function automatic logic [31:0] transmit_word(int channel, int index);
    if (index < 0)
      return 0;
    return stream_memory[channel * STREAM_LENGTH + index % STREAM_LENGTH][63:32];
  endfunction

  function automatic logic [31:0] observation_word(int channel, int index);
    if (index < 0)
      return 0;
    return stream_memory[channel * STREAM_LENGTH + index % STREAM_LENGTH][31:0];
  endfunction

  function automatic logic [31:0] aligned_transmit(int channel, int index);
    return transmit_word(channel, index - 17);
  endfunction

  function automatic logic [15:0] filter_part(longint total);
    longint value;
    value = (total + 8192) >>> 14;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value[15:0];
  endfunction

  function automatic logic [31:0] filtered(int channel, int index, int delay, int phase);
    longint total_i = 0;
    longint total_q = 0;
    for (int tap = 0; tap < 4; tap++) begin
      logic [31:0] word;
      longint coefficient;
      word = observation_word(channel, index - delay - tap);
      coefficient = longint'($signed(coefficient_memory[phase * 4 + tap]));
      total_i += coefficient * longint'($signed(word[31:16]));
      total_q += coefficient * longint'($signed(word[15:0]));
    end
    return {filter_part(total_i), filter_part(total_q)};
  endfunction

  function automatic int magnitude(logic [31:0] word);
    int in_phase;
    int quadrature;
    int larger;
    int smaller;
    in_phase = int'($signed(word[31:16]));
    quadrature = int'($signed(word[15:0]));
    if (in_phase < 0)
      in_phase = -in_phase;
    if (quadrature < 0)
      quadrature = -quadrature;
    larger = in_phase > quadrature ? in_phase : quadrature;
    smaller = in_phase > quadrature ? quadrature : in_phase;
    return larger + (smaller >> 1);
  endfunction

  logic [31:0] reference_capture [CAPTURE_WORDS];
  longint reference_sum_tx = 0;
  longint reference_sum_obs = 0;
  longint reference_lag [LAGS] = '{default: 0};

  function automatic void compute_capture(int channel, int first, int delay, int phase);
    for (int i = 0; i < SAMPLES; i++) begin
      reference_capture[i] = aligned_transmit(channel, first + i);
      reference_capture[SAMPLES + i] = filtered(channel, first + i, delay, phase);
    end
  endfunction

  function automatic void compute_window(int channel, int first, int delay, int phase);
    int transmit_magnitude [SAMPLES];
    int observation_magnitude [SAMPLES + LAGS];
    for (int i = 0; i < SAMPLES; i++)
      transmit_magnitude[i] = magnitude(aligned_transmit(channel, first - 16 + i));
    for (int i = 0; i < SAMPLES + LAGS; i++)
      observation_magnitude[i] = magnitude(filtered(channel, first - 32 + i, delay, phase));
    reference_sum_tx = 0;
    reference_sum_obs = 0;
    for (int i = 0; i < SAMPLES; i++) begin
      reference_sum_tx += longint'(transmit_magnitude[i]);
      reference_sum_obs += longint'(observation_magnitude[i + 16]);
    end
    for (int lag = 0; lag < LAGS; lag++) begin
      reference_lag[lag] = 0;
      for (int i = 0; i < SAMPLES; i++)
        reference_lag[lag] += longint'(transmit_magnitude[i]) * longint'(observation_magnitude[i + lag]);
    end
  endfunction

  function automatic logic [31:0] header_word(int index, int channel, int window, int set_number, int rate,
                                              int phase, int delay, longint strobes, int drops);
    case (index)
      0: return {8'hD5, 2'(channel), 2'b00, 4'(window), 16'(set_number)};
      1: return {16'd1024, 3'b000, 1'(rate), 4'(phase), 3'b000, 5'(delay)};
      2: return 32'(strobes);
      default: return {24'b0, 8'(drops)};
    endcase
  endfunction

  task automatic check_frame_encoding();
    int cases;
    int line;
    cases = int'(frame_memory[0]);
    line = 1;
    for (int number = 0; number < cases; number++) begin
      int channel;
      int mismatches = 0;
      logic [63:0] fields;
      fields = frame_memory[line + 1];
      channel = int'(fields[63:56]);
      compute_capture(channel, int'(frame_memory[line][31:0]), int'(fields[15:8]), int'(fields[23:16]));
      for (int i = 0; i < 4; i++)
        if (frame_memory[line + 2 + i] != 64'(header_word(i, channel, int'(fields[55:48]), int'(fields[47:32]),
                                                          int'(fields[31:24]), int'(fields[23:16]),
                                                          int'(fields[15:8]), longint'(frame_memory[line][63:32]),
                                                          int'(fields[7:0]))))
          mismatches++;
      for (int i = 0; i < CAPTURE_WORDS; i++)
        if (frame_memory[line + 6 + i] != 64'(reference_capture[i]))
          mismatches++;
      if (mismatches != 0)
        fail($sformatf("bench frame differs from the model in frame case %0d (%0d words)", number, mismatches));
      line += 2 + FRAME_WORDS;
    end
    if (cases < 2)
      fail("model frame vectors missing");
  endtask

  task automatic check_reference();
    int cases;
    int line;
    cases = int'(check_memory[0]);
    line = 1;
    for (int number = 0; number < cases; number++) begin
      int channel;
      int delay;
      int phase;
      int first;
      int mismatches = 0;
      channel = int'(check_memory[line][63:56]);
      delay = int'(check_memory[line][55:48]);
      phase = int'(check_memory[line][47:40]);
      first = check_memory[line][31:0];
      line++;
      compute_capture(channel, first, delay, phase);
      compute_window(channel, first, delay, phase);
      for (int i = 0; i < SAMPLES; i++) begin
        if (check_memory[line + i] != {reference_capture[i], reference_capture[SAMPLES + i]})
          mismatches++;
      end
      line += SAMPLES;
      if (check_memory[line] != reference_sum_tx || check_memory[line + 1] != reference_sum_obs)
        mismatches++;
      line += 2;
      for (int lag = 0; lag < LAGS; lag++)
        if (check_memory[line + lag] != reference_lag[lag])
          mismatches++;
      line += LAGS;
      if (mismatches != 0)
        fail($sformatf("bench datapath differs from the model in check case %0d (%0d items)", number, mismatches));
    end
    if (cases < 4)
      fail("model check vectors missing");
  endtask

  // clocks

  initial begin : clocks
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_w))
      period_w = 8.68;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    repeat (8)
      void'(random32());
    period_n = 2.0 * period_w;
    offset_n = real'(random32() % int'(period_n * 1000.0)) / 1000.0;
    clocks_running = 1;
    fork
      forever #(period_w / 2.0) smp_w = ~smp_w;
      begin
        #(offset_n);
        forever #(period_n / 2.0) smp_n = ~smp_n;
      end
      forever begin
        #5.0;
        if (lnk_clk || !lnk_hold)
          lnk_clk = ~lnk_clk;
      end
      forever #10.0 pclk = ~pclk;
      forever #20.0 scan_clk = ~scan_clk;
    join_none
  end

  // keep reset releases 0.5 ns from rising edges, so that the edges after a release count exactly

  function automatic bit near_rising_edge(real time_point, real period, real first_rise);
    real phase;
    phase = time_point - first_rise;
    phase = phase - period * $floor(phase / period);
    return phase < 0.5 || phase > period - 0.5;
  endfunction

  // applied settings

  settings_t applied;
  int sample_epoch = 0;
  int apply_epoch = 0;
  bit apply_active = 0;
  int refill_mark [CHANNELS] = '{default: 0};

  function automatic settings_t default_settings();
    settings_t settings;
    settings.rate = 0;
    settings.mode = MODE_OFF;
    settings.divider = 0;
    settings.window = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      settings.delay[channel] = 0;
      settings.phase[channel] = 0;
    end
    return settings;
  endfunction

  function automatic settings_t random_settings(int rate, int mode);
    settings_t settings;
    settings.rate = rate;
    settings.mode = mode;
    settings.divider = 0;
    settings.window = random_range(0, windows - 1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      settings.delay[channel] = random_range(0, 16);
      settings.phase[channel] = random_range(0, 15);
    end
    return settings;
  endfunction

  function automatic string describe(settings_t settings);
    return $sformatf("rate %0d mode %0d divider %0d window %0d delay %0d/%0d/%0d/%0d phase %0d/%0d/%0d/%0d",
                     settings.rate, settings.mode, settings.divider, settings.window,
                     settings.delay[0], settings.delay[1], settings.delay[2], settings.delay[3],
                     settings.phase[0], settings.phase[1], settings.phase[2], settings.phase[3]);
  endfunction

  // sample driver

  bit drive_narrow = 0;
  int smp_edge = 0;
  int sample_index [CHANNELS] = '{default: 0};
  int valid_percent [CHANNELS] = '{default: 0};
  int feed_limit [CHANNELS] = '{default: 0};
  int low_from [CHANNELS] = '{default: 0};
  int low_to [CHANNELS] = '{default: 0};
  bit hold_valid = 0;
  bit hold_frame = 0;
  bit smp_in_reset = 0;
  bit strobe_on_release = 0;
  int smp_count_from = 0;
  int history_count [CHANNELS][HISTORY] = '{default: '{default: 0}};
  bit history_valid [CHANNELS][HISTORY] = '{default: '{default: 0}};
  int edge_of_sample [CHANNELS][EDGE_RING] = '{default: '{default: 0}};
  bit frame_driven = 0;
  int frame_high_left = 0;
  int force_valid_until = 0;

  bit strobe_request = 0;
  kind_t strobe_request_kind = KIND_START;
  int strobe_request_index = 0;
  bit strobe_request_lead = 0;
  int strobe_request_low_channel = 0;
  int strobe_request_high = 0;
  bit strobe_request_aligned = 0;
  int strobe_at_edge = -1;

  strobe_t strobes [$];
  int strobe_counter = 0;
  int strobe_total = 0;
  bit single_started = 0;

  function automatic void record_strobe(int edge_number);
    strobe_t strobe;
    bit counted;
    strobe.edge_number = edge_number;
    strobe.time_ns = now_ns();
    for (int channel = 0; channel < CHANNELS; channel++)
      strobe.first_sample[channel] = history_count[channel][(edge_number - 2) % HISTORY];
    strobe_counter++;
    strobe_total++;
    strobe.counter = strobe_counter;
    strobe.total = strobe_total;
    counted = applied.mode != MODE_OFF && strobe_counter % (applied.divider + 1) == 0;
    strobe.kind = counted ? strobe_request_kind : KIND_NOT_COUNTED;
    if (strobe.kind == KIND_START && applied.mode == MODE_SINGLE) begin
      if (single_started)
        strobe.kind = KIND_DROP;
      single_started = 1;
    end
    strobe.state = STATE_OPEN;
    strobe.settings = applied;
    strobe.sample_epoch = sample_epoch;
    strobe.apply_epoch = apply_epoch;
    strobe.set_number = -1;
    strobe.window = -1;
    strobe.results_seen = 0;
    strobe.aligned = strobe_request_aligned;
    strobe.capture_done_edge = -1;
    strobe.settled_edge = -1;
    strobes.push_back(strobe);
    note($sformatf("strobe %0d at edge %0d, count %0d, since apply %0d, kind %s, first samples %0d/%0d/%0d/%0d",
                   strobes.size() - 1, edge_number, strobe.total, strobe.counter, strobe.kind.name(),
                   strobe.first_sample[0], strobe.first_sample[1], strobe.first_sample[2], strobe.first_sample[3]));
  endfunction

  function automatic void update_captures(int edge_number);
    for (int i = strobes.size() - 1; i >= 0 && i >= strobes.size() - 8; i--) begin
      bit done = 1;
      if (strobes[i].sample_epoch != sample_epoch)
        break;
      if (strobes[i].capture_done_edge >= 0 || strobes[i].kind == KIND_NOT_COUNTED)
        continue;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (sample_index[channel] < strobes[i].first_sample[channel] + SAMPLES)
          done = 0;
      if (done)
        strobes[i].capture_done_edge = edge_number + 8;
    end
  endfunction

  function automatic void drive_edge(int edge_number);
    int slot;
    bit counting;
    bit issue;
    slot = edge_number % HISTORY;
    counting = !smp_in_reset && edge_number >= smp_count_from;
    issue = 0;

    if (counting && strobe_request && strobe_at_edge < 0 && !hold_frame) begin
      if (strobe_request_index >= 0) begin
        if (history_count[0][(edge_number - 2) % HISTORY] == strobe_request_index &&
            history_valid[0][(edge_number - 2) % HISTORY])
          strobe_at_edge = edge_number;
      end else if (strobe_request_low_channel >= 0) begin
        strobe_at_edge = edge_number + 5;
      end else if (strobe_request_lead) begin
        strobe_at_edge = edge_number + 3;
        force_valid_until = edge_number + 2;
      end else begin
        strobe_at_edge = edge_number;
      end
      if (strobe_at_edge >= 0 && strobe_request_low_channel >= 0) begin
        low_from[strobe_request_low_channel] = strobe_at_edge - 4;
        low_to[strobe_request_low_channel] = strobe_at_edge + 3;
      end
    end
    if (strobe_at_edge >= 0 && edge_number >= strobe_at_edge && !frame_driven && frame_high_left == 0)
      issue = 1;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      bit valid;
      if (!counting)
        valid = smp_count_from - edge_number <= 2 ? 1 : chance(50);
      else if (edge_number == smp_count_from)
        valid = 1;
      else if (hold_valid || sample_index[channel] >= feed_limit[channel])
        valid = 0;
      else if (edge_number >= low_from[channel] && edge_number <= low_to[channel])
        valid = 0;
      else if (edge_number <= force_valid_until)
        valid = 1;
      else
        valid = chance(valid_percent[channel]);
      history_count[channel][slot] = sample_index[channel];
      history_valid[channel][slot] = valid && counting;
      cnv_valid[channel] = valid;
      if (valid && counting) begin
        cnv_tx[channel] = transmit_word(channel, sample_index[channel]);
        cnv_obs[channel] = observation_word(channel, sample_index[channel]);
        edge_of_sample[channel][sample_index[channel] % EDGE_RING] = edge_number;
        sample_index[channel]++;
      end else begin
        cnv_tx[channel] = random32();
        cnv_obs[channel] = random32();
      end
    end

    if (!counting) begin
      cnv_frame = chance(30);
      frame_high_left = 0;
    end else if (edge_number == smp_count_from) begin
      cnv_frame = strobe_on_release;
      if (strobe_on_release)
        record_strobe(edge_number);
    end else if (frame_high_left > 0) begin
      cnv_frame = 1;
      frame_high_left--;
    end else if (issue) begin
      record_strobe(edge_number);
      cnv_frame = 1;
      frame_high_left = (strobe_request_high > 0 ? strobe_request_high : random_range(1, 3)) - 1;
      strobe_request = 0;
      strobe_at_edge = -1;
    end else begin
      cnv_frame = 0;
    end
    frame_driven = cnv_frame;

    if (counting)
      update_captures(edge_number);
  endfunction

  // inputs may change anywhere from 0.4 ns to 4.3 ns after the edge that launches them
  function automatic void scramble_inputs();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cnv_tx[channel] = random32();
      cnv_obs[channel] = random32();
      cnv_valid[channel] = random32() % 2 == 1;
    end
    cnv_frame = random32() % 2 == 1;
  endfunction

  initial begin : sample_driver
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cnv_valid[channel] = 0;
      cnv_tx[channel] = 0;
      cnv_obs[channel] = 0;
      valid_percent[channel] = 100;
      feed_limit[channel] = 32'h7FFF_FFFF;
      low_from[channel] = -1;
      low_to[channel] = -1;
    end
    wait (clocks_running);
    forever begin
      if (drive_narrow)
        @(posedge smp_n);
      else
        @(posedge smp_w);
      smp_edge++;
      #0.4;
      // no garbage while a rate switch may have moved the sample clock to the other input
      if (!apply_active)
        scramble_inputs();
      #(real'(random_range(0, 3900)) / 1000.0);
      drive_edge(smp_edge + 1);
    end
  end

  task automatic wait_sample_edges(int count);
    int target;
    target = smp_edge + count;
    while (smp_edge < target)
      @(posedge smp_w or posedge smp_n);
  endtask

  task automatic give_strobe(kind_t kind, bit lead = 0, int index = -1, int low_channel = -1,
                             int high = 0, bit aligned = 0);
    strobe_request_kind = kind;
    strobe_request_lead = lead;
    strobe_request_index = index;
    strobe_request_low_channel = low_channel;
    strobe_request_high = high;
    strobe_request_aligned = aligned;
    strobe_at_edge = -1;
    strobe_request = 1;
    wait (strobe_request == 0);
  endtask

  // strobe pacing

  bit results_service = 0;
  bit results_strict = 0;
  int latency_exact [CHANNELS] = '{default: 0};

  function automatic int last_started_strobe();
    for (int i = strobes.size() - 1; i >= 0; i--)
      if (strobes[i].kind == KIND_START && strobes[i].sample_epoch == sample_epoch)
        return i;
    return -1;
  endfunction

  function automatic bit strobe_safe(bit ignore_single = 0);
    int busy = 0;
    int last;
    if (apply_active || smp_in_reset || hold_frame || strobe_request)
      return 0;
    if (applied.mode == MODE_OFF || (applied.mode == MODE_SINGLE && single_started && !ignore_single))
      return 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (sample_index[channel] < refill_mark[channel] + 72)
        return 0;
    for (int i = strobes.size() - 1; i >= 0 && i >= strobes.size() - 16; i--) begin
      if (strobes[i].sample_epoch != sample_epoch)
        break;
      if (strobes[i].kind != KIND_START && strobes[i].kind != KIND_EITHER)
        continue;
      if (strobes[i].state == STATE_DROPPED)
        continue;
      if (strobes[i].capture_done_edge < 0 || smp_edge < strobes[i].capture_done_edge + 16)
        return 0;
      if (strobes[i].settled_edge < 0 || smp_edge < strobes[i].settled_edge)
        busy++;
    end
    if (busy > 1)
      return 0;
    last = last_started_strobe();
    if (results_service && results_strict && last >= 0 && !strobes[last].results_seen)
      return 0;
    return 1;
  endfunction

  task automatic wait_safe(bit ignore_single = 0);
    real start;
    start = now_ns();
    while (!strobe_safe(ignore_single)) begin
      @(posedge smp_w);
      if (now_ns() - start > 400000.0) begin
        fail("no safe moment for a strobe within 400 us");
        return;
      end
    end
  endtask

  task automatic strobe_when_safe(bit aligned = 0, int low_channel = -1);
    bit lead;
    wait_safe();
    lead = low_channel < 0 && chance(60);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (latency_exact[channel] == 0 && low_channel < 0)
        lead = 1;
    give_strobe(KIND_START, lead, -1, low_channel, 0, aligned);
  endtask

  task automatic wait_set_received(int index, real limit_ns = 400000.0);
    real start;
    start = now_ns();
    while (index >= 0 && strobes[index].settled_edge < 0 && strobes[index].state != STATE_DROPPED) begin
      @(posedge lnk_clk);
      if (now_ns() - start > limit_ns) begin
        fail($sformatf("set of strobe %0d never arrived", index));
        return;
      end
    end
  endtask

  task automatic wait_capture_done(int index);
    while (strobes[index].capture_done_edge < 0 || smp_edge < strobes[index].capture_done_edge + 4)
      @(posedge smp_w);
  endtask

  // APB master

  bit apb_lock = 0;
  int apb_edge = 0;
  int apb_first_edge = 0;

  always @(posedge pclk)
    apb_edge++;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    bit ready;
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    @(posedge pclk);
    #1.0;
    apb_psel = 1;
    apb_penable = 0;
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
      read_data = apb_prdata;
      error = apb_pslverr === 1;
      @(posedge pclk);
      if (ready)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB transfer to 0x%03h never completed", address));
        break;
      end
    end
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
    if (waits > 1)
      fail($sformatf("APB transfer to 0x%03h took %0d wait states", address, waits));
    apb_lock = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    apb_transfer(1, address, data, unused, error);
    if (error != expect_error)
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    apb_transfer(0, address, 0, data, error);
    if (error != expect_error)
      fail($sformatf("read of 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, what, data, expected, mask));
  endtask

  initial begin : apb_monitor
    wait (clocks_running);
    forever begin
      @(negedge pclk);
      if (!rst_apb_n || apb_edge + 1 < apb_first_edge + 2) begin
        if (apb_pready !== 0 || apb_pslverr !== 0 || apb_prdata !== 0 || apb_irq !== 0)
          fail($sformatf("APB outputs not low in reset: pready %b pslverr %b prdata %h irq %b",
                         apb_pready, apb_pslverr, apb_prdata, apb_irq));
      end else begin
        if (!(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1) && apb_prdata !== 0)
          fail($sformatf("apb_prdata 0x%08h outside a read access", apb_prdata));
        if (!(apb_psel && apb_penable && apb_pready === 1) && apb_pslverr !== 0)
          fail("apb_pslverr outside an access phase");
        if (apb_irq === 1'bx || apb_pready === 1'bx)
          fail("APB output unknown after reset");
      end
    end
  end

  // stream side

  int tready_mode = 0;
  int tready_percent = 100;
  int tready_burst_left = 0;
  bit tready_burst_high = 0;
  int lnk_edge = 0;
  int lnk_first_edge = 0;
  int words_received = 0;
  int stop_after_words = -1;

  always @(posedge lnk_clk)
    lnk_edge++;

  function automatic bit next_tready();
    case (tready_mode)
      TREADY_HIGH: return 1;
      TREADY_LOW: return 0;
      TREADY_RANDOM: return chance(tready_percent);
      default: begin
        if (tready_burst_left == 0) begin
          tready_burst_high = !tready_burst_high;
          tready_burst_left = tready_burst_high ? random_range(100, 1500) : random_range(300, 3000);
        end
        tready_burst_left--;
        return tready_burst_high;
      end
    endcase
  endfunction

  initial begin : tready_driver
    wait (clocks_running);
    forever begin
      @(posedge lnk_clk);
      #1.0;
      if (stop_after_words >= 0 && words_received >= stop_after_words) begin
        tready_mode = TREADY_LOW;
        stop_after_words = -1;
      end
      m_axis_tready = next_tready();
    end
  end

  // mux phase monitor

  bit monitor_run = 0;
  logic monitor_done;
  int monitor_switches;
  int monitor_short_phases;
  real monitor_shortest_ns;

  mux_phase_monitor u_mux_monitor (
    .smp_w             (smp_w),
    .smp_n             (smp_n),
    .run               (monitor_run),
    .switch_count      (16),
    .seed              (seed),
    .done              (monitor_done),
    .switches_seen     (monitor_switches),
    .short_phases      (monitor_short_phases),
    .shortest_phase_ns (monitor_shortest_ns)
  );

  task automatic check_mux_phases();
    real start;
    start = now_ns();
    while (monitor_done !== 1 && now_ns() - start < 100000.0)
      #100.0;
    note($sformatf("mux monitor: %0d switches, shortest phase %0.3f ns", monitor_switches, monitor_shortest_ns));
    if (monitor_switches < 16)
      fail($sformatf("mux monitor completed %0d of 16 switches", monitor_switches));
    if (monitor_short_phases != 0)
      fail($sformatf("mux monitor saw %0d phases shorter than %0.3f ns", monitor_short_phases, period_w / 2.0));
  endtask

  // frame checker
  // context 1 follows the frames that a sample reset cut short, context 0 the live sample epoch

  int next_channel [2] = '{0, 0};
  int current_set [2] = '{-1, -1};
  int current_strobe [2] = '{-1, -1};
  int last_identified [2] = '{-1, -1};
  int context_epoch [2] = '{0, 0};
  int resync_low = -1;
  int count_offset = 0;
  int resync_high = -1;
  real old_frames_until = 0.0;

  int frame_words = 0;
  logic [31:0] frame_header [4];
  logic [31:0] frame_received [FRAME_WORDS];
  logic [31:0] frame_expected [CAPTURE_WORDS];
  int frame_strobe = 0;
  int frame_channel = 0;
  int frame_context = 0;
  bit frame_padding = 0;
  int frame_errors = 0;

  int set_first_edge = 0;
  bit set_tready_low = 0;
  bit measure_sets = 0;
  int max_set_cycles = -1;
  int frames_checked = 0;
  int sets_completed = 0;
  int max_latency = -1;
  bit latency_wide_seen = 0;
  bit latency_narrow_seen = 0;
  int epoch_first_set [int] = '{default: 0};

  function automatic int drops_before(int index);
    int counted = 0;
    for (int i = 0; i < index; i++)
      if (strobes[i].sample_epoch == strobes[index].sample_epoch && strobes[i].kind != KIND_NOT_COUNTED)
        counted++;
    return counted - strobes[index].set_number;
  endfunction

  function automatic string strobe_list(int context_number);
    string text = "";
    for (int i = last_identified[context_number] + 1; i < strobes.size(); i++)
      if (strobes[i].sample_epoch == context_epoch[context_number])
        text = {text, $sformatf(" %0d:%0d:%s", i, strobes[i].total, strobes[i].kind.name())};
    return text;
  endfunction

  function automatic void identify(int context_number, int set_number, int counter);
    int found = -1;
    bit resync;
    resync = context_number == 0 && resync_low >= 0;
    if (resync) begin
      if (set_number < resync_low || set_number > resync_high)
        fail($sformatf("first set after a link reset is %0d, expected %0d or %0d", set_number, resync_low, resync_high));
    end else if (set_number != current_set[context_number] + 1) begin
      fail($sformatf("set %0d follows set %0d", set_number, current_set[context_number]));
    end
    for (int i = last_identified[context_number] + 1; i < strobes.size() && found < 0; i++)
      if (strobes[i].sample_epoch == context_epoch[context_number] && strobes[i].total == counter &&
          (strobes[i].kind == KIND_START || strobes[i].kind == KIND_EITHER))
        found = i;
    for (int i = last_identified[context_number] + 1; i < strobes.size() && found < 0; i++)
      if (strobes[i].sample_epoch == context_epoch[context_number] && strobes[i].total + count_offset == counter &&
          (strobes[i].kind == KIND_START || strobes[i].kind == KIND_EITHER))
        found = i;
    for (int i = last_identified[context_number] + 1; i < strobes.size() && found < 0; i++)
      if (strobes[i].sample_epoch == context_epoch[context_number] && strobes[i].kind == KIND_START)
        found = i;
    if (found < 0) begin
      fail($sformatf("set %0d: header strobe count %0d matches no counted strobe; candidates (index:count:kind)%s",
                     set_number, counter, strobe_list(context_number)));
      current_set[context_number] = set_number;
      current_strobe[context_number] = -1;
      resync_low = -1;
      return;
    end
    for (int i = last_identified[context_number] + 1; i < found; i++) begin
      if (strobes[i].sample_epoch != context_epoch[context_number])
        continue;
      if (strobes[i].kind == KIND_START && context_number == 0 && !resync) begin
        fail($sformatf("strobe %0d (count %0d) was certain to start a set but none came before set %0d",
                       i, strobes[i].total, set_number));
        strobes[i].state = STATE_DROPPED;
      end else if (resync && (strobes[i].kind == KIND_START || strobes[i].kind == KIND_EITHER)) begin
        strobes[i].state = STATE_LOST;
        strobes[i].settled_edge = smp_edge + 16;
      end else begin
        strobes[i].state = STATE_DROPPED;
      end
    end
    strobes[found].state = STATE_STARTED;
    strobes[found].set_number = set_number;
    if (!epoch_first_set.exists(strobes[found].apply_epoch))
      epoch_first_set[strobes[found].apply_epoch] = set_number;
    strobes[found].window = (strobes[found].settings.window + set_number - epoch_first_set[strobes[found].apply_epoch])
                            % windows;
    last_identified[context_number] = found;
    current_set[context_number] = set_number;
    current_strobe[context_number] = found;
    if (context_number == 0)
      resync_low = -1;
  endfunction

  function automatic void frame_mismatch(string text);
    frame_errors++;
    if (frame_errors <= 4)
      fail($sformatf("frame of channel %0d, set %0d: %s", frame_channel,
                     frame_strobe >= 0 ? strobes[frame_strobe].set_number : -1, text));
  endfunction

  function automatic void compare_word(int position, logic [31:0] data, logic [31:0] expected);
    if (frame_padding) begin
      if (data != 0)
        frame_mismatch($sformatf("word %0d is 0x%08h after the padding began", position, data));
    end else if (data !== expected) begin
      if (frame_context == 1 && data == 0)
        frame_padding = 1;
      else
        frame_mismatch($sformatf("word %0d is 0x%08h, expected 0x%08h", position, data, expected));
    end
  endfunction

  function automatic void process_header();
    logic [31:0] word0;
    int channel;
    int set_number;
    strobe_t strobe;
    logic [31:0] expected [4];
    word0 = frame_header[0];
    channel = int'(word0[23:22]);
    set_number = int'(word0[15:0]);
    frame_channel = channel;
    if (word0[31:24] != 8'hD5 || word0[21:20] != 0)
      frame_mismatch($sformatf("header word 0 is 0x%08h", word0));
    if (channel != next_channel[frame_context])
      frame_mismatch($sformatf("channel %0d, expected channel %0d", channel, next_channel[frame_context]));
    if (channel == 0) begin
      identify(frame_context, set_number, frame_header[2]);
      frame_strobe = current_strobe[frame_context];
      if (frame_strobe >= 0 && strobes[frame_strobe].set_number != set_number)
        frame_strobe = -1;
    end else begin
      frame_strobe = current_strobe[frame_context];
      if (set_number != current_set[frame_context])
        frame_mismatch($sformatf("set %0d within set %0d", set_number, current_set[frame_context]));
    end
    if (frame_strobe < 0)
      return;
    strobe = strobes[frame_strobe];
    for (int i = 0; i < 4; i++)
      expected[i] = header_word(i, channel, strobe.window, strobe.set_number, strobe.settings.rate,
                                strobe.settings.phase[channel], strobe.settings.delay[channel], strobe.total,
                                drops_before(frame_strobe));
    if (frame_header[2] != expected[2] && frame_context == 0) begin
      // report a wrong strobe count once, then follow its offset so that later frames are still checked
      if (int'(frame_header[2]) - strobe.total != count_offset) begin
        fail($sformatf("set %0d: header strobe count %0d, expected %0d", strobe.set_number, frame_header[2],
                       strobe.total));
        count_offset = int'(frame_header[2]) - strobe.total;
      end
      expected[2] = frame_header[2];
    end
    for (int i = 0; i < 4; i++)
      compare_word(i, frame_header[i], expected[i]);
    compute_capture(channel, strobe.first_sample[channel], strobe.settings.delay[channel],
                    strobe.settings.phase[channel]);
    frame_expected = reference_capture;
  endfunction

  function automatic void locate_first_word();
    strobe_t strobe;
    int first;
    int found = -1;
    int edge0;
    int previous;
    int latency;
    strobe = strobes[frame_strobe];
    first = strobe.first_sample[frame_channel];
    for (int distance = 0; distance <= 8 && found < 0; distance++) begin
      for (int sign = -1; sign <= 1; sign += 2) begin
        int candidate = first + sign * distance;
        bit match = candidate >= 1;
        for (int i = 0; i < 4; i++)
          if (frame_received[4 + i] !== aligned_transmit(frame_channel, candidate + i))
            match = 0;
        if (match && found < 0)
          found = candidate;
      end
    end
    if (found < 0) begin
      fail($sformatf("channel %0d, set %0d: word 0 matches no sample near %0d", frame_channel,
                     strobe.set_number, first));
      return;
    end
    edge0 = edge_of_sample[frame_channel][found % EDGE_RING];
    previous = edge_of_sample[frame_channel][(found - 1) % EDGE_RING];
    latency = edge0 - strobe.edge_number + 8;
    if (previous == edge0 - 1) begin
      latency_exact[frame_channel]++;
      if (latency > max_latency)
        max_latency = latency;
      if (strobe.settings.rate == 1)
        latency_narrow_seen = 1;
      else
        latency_wide_seen = 1;
      if (latency != 6)
        fail($sformatf("channel %0d, set %0d: strobe to first SRAM write latency %0d, expected 6",
                       frame_channel, strobe.set_number, latency));
    end else if (previous - strobe.edge_number + 9 > 6 || latency < 6) begin
      fail($sformatf("channel %0d, set %0d: first SRAM write between edges %0d and %0d, expected 6",
                     frame_channel, strobe.set_number, previous - strobe.edge_number + 9, latency));
    end
  endfunction

  function automatic void end_frame(int count, int edge_number);
    note($sformatf("frame of channel %0d, set %0d ends after %0d words%s%s", frame_channel,
                   frame_strobe >= 0 ? strobes[frame_strobe].set_number : -1, count,
                   frame_context == 1 ? ", from before the sample reset" : "", frame_padding ? ", padded" : ""));
    if (count != FRAME_WORDS)
      frame_mismatch($sformatf("m_axis_tlast after %0d words", count));
    if (frame_errors > 4)
      fail($sformatf("frame of channel %0d had %0d wrong words", frame_channel, frame_errors));
    frames_checked++;
    next_channel[frame_context] = (frame_channel + 1) % CHANNELS;
    if (frame_channel == 3 && frame_strobe >= 0) begin
      strobes[frame_strobe].settled_edge = smp_edge + 16;
      sets_completed++;
      if (frame_context == 0 && measure_sets && !set_tready_low) begin
        int cycles = edge_number - set_first_edge + 1;
        note($sformatf("set %0d left in %0d link clocks", strobes[frame_strobe].set_number, cycles));
        if (cycles > max_set_cycles)
          max_set_cycles = cycles;
      end
    end
    frame_words = 0;
  endfunction

  function automatic void axi_word(logic [31:0] data, logic last, int edge_number);
    int position;
    words_received++;
    if (frame_words == 0) begin
      frame_context = now_ns() < old_frames_until ? 1 : 0;
      frame_padding = 0;
      frame_errors = 0;
      frame_strobe = -1;
      frame_channel = -1;
      if (data[23:22] == 0 && frame_context == 0) begin
        set_first_edge = edge_number;
        set_tready_low = 0;
      end
    end
    position = frame_words;
    frame_words++;
    frame_received[position] = data;
    if (position < 4) begin
      frame_header[position] = data;
      if (position == 3)
        process_header();
    end else if (frame_strobe >= 0 || frame_padding) begin
      compare_word(position, data, frame_padding ? 0 : frame_expected[position - 4]);
      if (position == 7 && frame_context == 0 && !frame_padding)
        locate_first_word();
      if (frame_strobe >= 0 && strobes[frame_strobe].aligned && position >= 4 + SAMPLES && data !== frame_received[position - SAMPLES])
        frame_mismatch($sformatf("observation word %0d is 0x%08h, transmit word is 0x%08h, not aligned",
                                 position - 4 - SAMPLES, data, frame_received[position - SAMPLES]));
    end
    if (last !== (position == FRAME_WORDS - 1))
      frame_mismatch($sformatf("m_axis_tlast %b on word %0d", last, position));
    if (position == FRAME_WORDS - 1 || last === 1)
      end_frame(position + 1, edge_number);
  endfunction

  function automatic void checker_link_reset();
    int lost;
    lost = current_strobe[0];
    if (frame_words > 0)
      note($sformatf("link reset abandons a frame at word %0d", frame_words));
    if (lost >= 0 && (frame_words > 0 || next_channel[0] != 0)) begin
      strobes[lost].state = STATE_LOST;
      strobes[lost].settled_edge = smp_edge + 4400;
    end
    frame_words = 0;
    old_frames_until = 0;
    next_channel[0] = 0;
    resync_low = current_set[0] + 1;
    resync_high = current_set[0] + 2;
  endfunction

  function automatic void checker_sample_reset(bit link_too);
    next_channel[1] = next_channel[0];
    current_set[1] = current_set[0];
    current_strobe[1] = current_strobe[0];
    last_identified[1] = last_identified[0];
    context_epoch[1] = context_epoch[0];
    if (frame_words > 0) begin
      if (link_too)
        frame_words = 0;
      else
        frame_context = 1;
    end
    old_frames_until = link_too ? 0.0 : now_ns() + 1000.0;
    next_channel[0] = 0;
    current_set[0] = -1;
    current_strobe[0] = -1;
    resync_low = -1;
    for (int i = 0; i < strobes.size(); i++)
      if (strobes[i].sample_epoch == sample_epoch && strobes[i].state == STATE_OPEN)
        strobes[i].state = STATE_LOST;
  endfunction

  initial begin : axi_monitor
    bit stalled = 0;
    logic [31:0] stalled_data;
    logic stalled_last;
    logic [31:0] data;
    logic last;
    int edge_number;
    wait (clocks_running);
    forever begin
      @(negedge lnk_clk);
      if (m_axis_tready == 0)
        set_tready_low = 1;
      if (!rst_lnk_n || lnk_edge + 1 < lnk_first_edge + 2) begin
        if (m_axis_tvalid !== 0)
          fail("m_axis_tvalid high during the link reset");
        stalled = 0;
        continue;
      end
      if (m_axis_tvalid !== 0 && m_axis_tvalid !== 1)
        fail("m_axis_tvalid unknown");
      if (stalled && (m_axis_tvalid !== 1 || m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last))
        fail("m_axis_tdata, m_axis_tlast or m_axis_tvalid changed while m_axis_tready was low");
      stalled = 0;
      if (m_axis_tvalid === 1) begin
        if (m_axis_tready) begin
          data = m_axis_tdata;
          last = m_axis_tlast;
          edge_number = lnk_edge + 1;
          @(posedge lnk_clk);
          if (rst_lnk_n)
            axi_word(data, last, edge_number);
        end else begin
          stalled = 1;
          stalled_data = m_axis_tdata;
          stalled_last = m_axis_tlast;
        end
      end
    end
  end

  // results

  logic [31:0] result_window [CHANNELS];
  longint result_sum_tx [CHANNELS] = '{default: 0};
  longint result_sum_obs [CHANNELS] = '{default: 0};
  longint result_lag [CHANNELS][8] = '{default: '{default: 0}};
  int results_read = 0;
  int results_matched = 0;

  function automatic logic [11:0] result_address(int channel, int offset);
    return ADDR_RESULTS + 12'(channel * 'h80 + offset);
  endfunction

  task automatic read_results();
    logic [31:0] low;
    logic [31:0] high;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      apb_read(result_address(channel, 'h0), result_window[channel]);
      apb_read(result_address(channel, 'h4), low);
      result_sum_tx[channel] = longint'(low);
      apb_read(result_address(channel, 'h8), low);
      result_sum_obs[channel] = longint'(low);
      for (int j = 0; j < correlators; j++) begin
        apb_read(result_address(channel, 'h10 + 8 * j), low);
        apb_read(result_address(channel, 'h14 + 8 * j), high);
        result_lag[channel][j] = {high, low};
      end
    end
  endtask

  function automatic bit results_match(int index, bit report);
    strobe_t strobe;
    int window;
    bit match = 1;
    strobe = strobes[index];
    window = result_window[0];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      compute_window(channel, strobe.first_sample[channel], strobe.settings.delay[channel],
                     strobe.settings.phase[channel]);
      if (result_window[channel] != window || result_sum_tx[channel] != reference_sum_tx ||
          result_sum_obs[channel] != reference_sum_obs)
        match = 0;
      for (int j = 0; j < correlators; j++)
        if (result_lag[channel][j] != reference_lag[window * correlators + j])
          match = 0;
      if (report)
        note($sformatf("results of channel %0d: window %0d sums %0d %0d C0 %0d, strobe %0d expects sums %0d %0d C0 %0d",
                       channel, result_window[channel], result_sum_tx[channel], result_sum_obs[channel],
                       result_lag[channel][0], index, reference_sum_tx, reference_sum_obs,
                       reference_lag[(window * correlators) % LAGS]));
    end
    return match;
  endfunction

  task automatic service_results();
    logic [31:0] status;
    int found = -1;
    int last = -1;
    int epoch;
    real start;
    epoch = sample_epoch;
    read_results();
    if (epoch != sample_epoch || smp_in_reset)
      return;
    results_read++;
    for (int i = strobes.size() - 1; i >= 0 && i >= strobes.size() - 8; i--) begin
      if (strobes[i].sample_epoch != sample_epoch)
        break;
      if (strobes[i].kind != KIND_START && strobes[i].kind != KIND_EITHER)
        continue;
      if (strobes[i].state == STATE_DROPPED || strobes[i].capture_done_edge < 0 || strobes[i].results_seen)
        continue;
      if (last < 0)
        last = i;
      if (result_window[0] < windows && results_match(i, 0)) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("results (window %0d) match no recent capture", result_window[0]));
      if (last >= 0)
        void'(results_match(last, 1));
    end else begin
      strobes[found].results_seen = 1;
      results_matched++;
      if (strobes[found].window >= 0 && strobes[found].window != result_window[0])
        fail($sformatf("results carry window %0d, set %0d has window %0d", result_window[0],
                       strobes[found].set_number, strobes[found].window));
    end
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_RESULTS);
    start = now_ns();
    do begin
      apb_read(ADDR_STATUS, status);
      if (now_ns() - start > 10000.0) begin
        fail("STATUS.results_ready stays set after the release");
        break;
      end
    end while (status[STATUS_RESULTS] && rst_smp_n);
  endtask

  bit servicer_busy = 0;

  initial begin : results_servicer
    logic [31:0] status;
    wait (clocks_running);
    forever begin
      #1000.0;
      if (!results_service || smp_in_reset || !rst_apb_n)
        continue;
      servicer_busy = 1;
      apb_read(ADDR_STATUS, status);
      if (status[STATUS_RESULTS] && results_service && !smp_in_reset)
        service_results();
      servicer_busy = 0;
    end
  end

  task automatic pause_results();
    results_service = 0;
    while (servicer_busy || apb_lock)
      @(posedge pclk);
  endtask

  // settings and apply

  settings_t pending;

  task automatic write_settings(settings_t settings);
    apb_write(ADDR_CTRL, {16'b0, 8'(settings.divider), 5'b0, 2'(settings.mode), 1'(settings.rate)});
    apb_write(ADDR_WINDOW, 32'(settings.window));
    for (int channel = 0; channel < CHANNELS; channel++)
      apb_write(ADDR_ALIGN + 12'(4 * channel), {20'b0, 4'(settings.phase[channel]), 3'b0, 5'(settings.delay[channel])});
  endtask

  function automatic bit captures_open();
    for (int i = strobes.size() - 1; i >= 0 && i >= strobes.size() - 8; i--) begin
      if (strobes[i].sample_epoch != sample_epoch)
        break;
      if ((strobes[i].kind == KIND_START || strobes[i].kind == KIND_EITHER) && strobes[i].capture_done_edge < 0)
        return 1;
    end
    return 0;
  endfunction

  // feed the started captures before holding the inputs, because the apply waits until they are complete
  task automatic apply_begin(settings_t settings, bit hold = 0);
    apply_active = 1;
    hold_frame = 1;
    wait_sample_edges(3);
    while (captures_open())
      wait_sample_edges(1);
    if (hold || settings.rate != applied.rate)
      hold_valid = 1;
    wait_sample_edges(3);
    write_settings(settings);
    pending = settings;
    apb_write(ADDR_COMMAND, 1);
  endtask

  task automatic wait_apply_idle(real limit_ns = 600000.0, real poll_ns = 300.0);
    logic [31:0] status;
    real start;
    start = now_ns();
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_BUSY])
        break;
      if (now_ns() - start > limit_ns) begin
        fail("STATUS.apply_busy never cleared");
        break;
      end
      #(poll_ns);
    end
  endtask

  function automatic void take_settings(settings_t settings);
    applied = settings;
    apply_epoch++;
    strobe_counter = 0;
    single_started = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      refill_mark[channel] = sample_index[channel];
  endfunction

  task automatic release_holds();
    drive_narrow = applied.rate != 0;
    wait_sample_edges(2);
    hold_valid = 0;
    hold_frame = 0;
    apply_active = 0;
  endtask

  task automatic apply_end();
    logic [31:0] status;
    logic [31:0] control;
    wait_apply_idle();
    apb_read(ADDR_STATUS, status);
    if (int'(status[STATUS_RATE]) != pending.rate)
      fail($sformatf("STATUS shows rate %0d after an apply of rate %0d", status[STATUS_RATE], pending.rate));
    apb_read(ADDR_IRQ_STATUS, status);
    if (!status[IRQ_APPLY_DONE])
      fail("IRQ_STATUS.apply_done not set after the apply");
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_APPLY_DONE);
    apb_read(ADDR_CTRL, control);
    if (int'(control[0]) != pending.rate)
      fail($sformatf("CTRL bit 0 reads %0d, applied rate is %0d", control[0], pending.rate));
    take_settings(pending);
    release_holds();
    note($sformatf("applied %s", describe(applied)));
  endtask

  task automatic apply_settings(settings_t settings, bit hold = 0);
    apply_begin(settings, hold);
    apply_end();
  endtask

  // resets

  function automatic void sample_reset_bookkeeping(bit link_too);
    checker_sample_reset(link_too);
    sample_epoch++;
    context_epoch[0] = sample_epoch;
    smp_in_reset = 1;
    smp_count_from = 32'h7FFF_FFFF;
    drive_narrow = 0;
    strobe_request = 0;
    strobe_at_edge = -1;
    force_valid_until = -1;
    frame_high_left = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sample_index[channel] = 0;
      refill_mark[channel] = 0;
      low_from[channel] = -1;
      low_to[channel] = -1;
    end
    applied = default_settings();
    apply_epoch++;
    strobe_counter = 0;
    strobe_total = 0;
    single_started = 0;
  endfunction

  // the sample clock restarts after the mux enables, so the ports are sampled from the seventh smp_w edge
  function automatic void sample_reset_release();
    rst_smp_n = 1;
    smp_in_reset = 0;
    smp_count_from = smp_edge + 7;
  endfunction

  function automatic void link_reset_release();
    rst_lnk_n = 1;
    lnk_first_edge = lnk_edge + 1;
  endfunction

  function automatic void apb_reset_release();
    rst_apb_n = 1;
    apb_first_edge = apb_edge + 1;
  endfunction

  task automatic settle_start(real length, real period, real first_rise);
    real release_time;
    release_time = now_ns() + length;
    while (near_rising_edge(release_time, period, first_rise)) begin
      #0.37;
      release_time = now_ns() + length;
    end
  endtask

  task automatic pulse_sample_reset();
    settle_start(70.0, period_w, period_w / 2.0);
    note("rst_smp_n asserted");
    rst_smp_n = 0;
    sample_reset_bookkeeping(0);
    #70.0;
    sample_reset_release();
    note("rst_smp_n released");
  endtask

  task automatic pulse_link_reset();
    settle_start(40.0, 10.0, 5.0);
    note("rst_lnk_n asserted");
    rst_lnk_n = 0;
    checker_link_reset();
    #40.0;
    link_reset_release();
    note("rst_lnk_n released");
  endtask

  task automatic pulse_apb_reset();
    pause_results();
    settle_start(80.0, 20.0, 10.0);
    note("rst_apb_n asserted");
    rst_apb_n = 0;
    #80.0;
    apb_reset_release();
    note("rst_apb_n released");
  endtask

  task automatic pulse_all_resets();
    pause_results();
    settle_start(70.0, period_w, period_w / 2.0);
    note("all resets asserted");
    rst_smp_n = 0;
    rst_lnk_n = 0;
    rst_apb_n = 0;
    checker_link_reset();
    sample_reset_bookkeeping(1);
    #40.0;
    link_reset_release();
    #30.0;
    sample_reset_release();
    #10.0;
    apb_reset_release();
    note("all resets released");
  endtask

  // first transfer after the APB reset, with its access phase at edge 3
  task automatic apb_first_access(logic [11:0] address, logic [31:0] data);
    bit ready;
    bit error;
    int done_edge;
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    while (apb_edge < apb_first_edge) begin
      @(posedge pclk);
      #0.5;
    end
    #0.5;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1;
    forever begin
      @(negedge pclk);
      ready = apb_pready === 1;
      error = apb_pslverr === 1;
      @(posedge pclk);
      #0.5;
      if (ready || apb_edge > apb_first_edge + 8)
        break;
    end
    done_edge = apb_edge - apb_first_edge + 1;
    #0.5;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_lock = 0;
    if (!ready || done_edge > 4)
      fail($sformatf("first APB transfer after the reset ended at edge %0d", done_edge));
    else
      note($sformatf("first APB transfer after the reset ended at edge %0d", done_edge));
    if (error)
      fail("first APB transfer after the reset failed");
  endtask

  // common steps

  task automatic power_up();
    logic [31:0] id;
    sample_reset_bookkeeping(1);
    tready_mode = TREADY_HIGH;
    #40.0;
    link_reset_release();
    #30.0;
    sample_reset_release();
    #10.0;
    apb_reset_release();
    #300.0;
    apb_read(ADDR_ID, id);
    correlators = int'(id[7:0]);
    if (id[31:8] != 24'h444350 || !(correlators inside {2, 4, 8})) begin
      fail($sformatf("ID reads 0x%08h", id));
      correlators = 4;
    end
    windows = LAGS / correlators;
    note($sformatf("test %s, seed %0d, %0d correlators, smp_n offset %0.3f ns", test_name, seed, correlators, offset_n));
  endtask

  function automatic int last_strobe();
    return strobes.size() - 1;
  endfunction

  task automatic wait_words(int count, real limit_ns = 400000.0);
    real start;
    start = now_ns();
    while (words_received < count) begin
      @(posedge lnk_clk);
      if (now_ns() - start > limit_ns) begin
        fail($sformatf("stream stopped at word %0d, waiting for word %0d", words_received, count));
        return;
      end
    end
  endtask

  task automatic random_valid(int low, int high);
    for (int channel = 0; channel < CHANNELS; channel++)
      valid_percent[channel] = random_range(low, high);
  endtask

  task automatic check_reset_values(bit status_too = 1, logic [31:0] irq_enable = 0);
    apb_expect(ADDR_ID, {24'h444350, 8'(correlators)}, 32'hFFFF_FFFF, "ID");
    apb_expect(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL");
    apb_expect(ADDR_WINDOW, 0, 32'hFFFF_FFFF, "WINDOW");
    apb_expect(ADDR_COMMAND, 0, 32'hFFFF_FFFF, "COMMAND");
    if (status_too)
      apb_expect(ADDR_STATUS, 0, 32'hFFFF_FFFF, "STATUS");
    apb_expect(ADDR_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS");
    apb_expect(ADDR_IRQ_ENABLE, irq_enable, 32'hFFFF_FFFF, "IRQ_ENABLE");
    apb_expect(ADDR_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      apb_expect(ADDR_ALIGN + 12'(4 * channel), 0, 32'hFFFF_FFFF, "ALIGN");
      apb_expect(result_address(channel, 'h0), 0, 32'hFFFF_FFFF, "RES_WINDOW");
      apb_expect(result_address(channel, 'h4), 0, 32'hFFFF_FFFF, "RES_SUM_TX");
      apb_expect(result_address(channel, 'h8), 0, 32'hFFFF_FFFF, "RES_SUM_OBS");
      for (int j = 0; j < correlators; j++) begin
        apb_expect(result_address(channel, 'h10 + 8 * j), 0, 32'hFFFF_FFFF, "RES_CORR_LO");
        apb_expect(result_address(channel, 'h14 + 8 * j), 0, 32'hFFFF_FFFF, "RES_CORR_HI");
      end
    end
  endtask

  task automatic expect_irq_status(int bit_number, bit expected, string what);
    logic [31:0] status;
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[bit_number] != expected)
      fail($sformatf("IRQ_STATUS bit %0d (%s) reads %0d, expected %0d", bit_number, what, status[bit_number], expected));
  endtask

  // tests

  task automatic test_workload();
    settings_t settings;
    random_valid(85, 100);
    settings = random_settings(0, MODE_CONTINUOUS);
    settings.window = windows - 2;
    apply_settings(settings);
    results_service = 1;
    results_strict = 1;
    measure_sets = 1;
    repeat (4)
      strobe_when_safe();
  endtask

  task automatic test_narrow();
    random_valid(85, 100);
    apply_settings(random_settings(1, MODE_CONTINUOUS));
    results_service = 1;
    results_strict = 1;
    strobe_when_safe();
    apply_settings(random_settings(1, MODE_CONTINUOUS));
    strobe_when_safe();
  endtask

  task automatic test_switch();
    random_valid(85, 100);
    results_service = 1;
    results_strict = 1;
    monitor_run = 1;
    for (int switch_number = 0; switch_number < 16; switch_number++) begin
      if (switch_number > 0 && chance(50))
        wait_set_received(last_strobe());
      #(real'(random_range(0, 2000000)) / 1000.0);
      apply_settings(random_settings(switch_number % 2 == 0 ? 1 : 0, MODE_CONTINUOUS));
      strobe_when_safe();
      wait_capture_done(last_strobe());
    end
    check_mux_phases();
  endtask

  task automatic finish_interrupted_apply(settings_t settings, bit must_repeat);
    logic [31:0] status;
    wait_apply_idle();
    apb_read(ADDR_STATUS, status);
    if (status[STATUS_RATE]) begin
      note("the interrupted apply was carried out again");
      take_settings(settings);
    end else if (must_repeat) begin
      fail("an apply interrupted by the sample reset was not carried out again");
    end
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_APPLY_DONE);
    release_holds();
    if (applied.mode == MODE_OFF)
      apply_settings(random_settings(0, MODE_CONTINUOUS));
  endtask

  // only smp_w and smp_n must run when a sample reset ends, so lnk_clk may stand still across one.
  // stopped after each count of its edges in turn, it halts in every step of the FIFO clear that the
  // first reset starts, and a second reset and a whole capture follow while it stands.
  task automatic link_stop_across_sample_reset(int edges);
    wait_set_received(last_started_strobe());
    pulse_sample_reset();
    repeat (edges)
      @(posedge lnk_clk);
    lnk_hold = 1;
    note($sformatf("lnk_clk stopped after %0d edges", edges));
    #(real'(random_range(0, 200000)) / 1000.0);
    pulse_sample_reset();
    apply_settings(random_settings(0, MODE_CONTINUOUS));
    strobe_when_safe();
    wait_capture_done(last_strobe());
    wait_sample_edges(random_range(40, 400));
    lnk_hold = 0;
    note("lnk_clk running again");
    wait_set_received(last_started_strobe(), 100000.0);
  endtask

  task automatic test_reset_smp();
    settings_t settings;
    real handshake;
    real start;
    real delay;
    logic [31:0] status;
    random_valid(85, 100);
    strobe_on_release = 1;
    apply_settings(random_settings(1, MODE_CONTINUOUS));
    strobe_when_safe();
    strobe_when_safe();
    do begin
      #500.0;
      apb_read(ADDR_STATUS, status);
    end while (!status[STATUS_RESULTS]);
    wait_words(words_received + random_range(20, SET_WORDS - 20));
    #(real'(random_range(0, 9999)) / 1000.0);
    pulse_sample_reset();

    #400.0;
    apb_expect(ADDR_STATUS, 0, 32'h7, "STATUS after the sample reset");
    apb_expect(ADDR_CTRL, 0, 32'h1, "CTRL rate after the sample reset");
    apb_expect(ADDR_DROP_COUNT, 0, 32'hFF, "DROP_COUNT after the sample reset");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      apb_expect(result_address(channel, 'h0), 0, 32'hFFFF_FFFF, "RES_WINDOW after the sample reset");
      apb_expect(result_address(channel, 'h4), 0, 32'hFFFF_FFFF, "RES_SUM_TX after the sample reset");
      apb_expect(result_address(channel, 'h8), 0, 32'hFFFF_FFFF, "RES_SUM_OBS after the sample reset");
      for (int j = 0; j < correlators; j++) begin
        apb_expect(result_address(channel, 'h10 + 8 * j), 0, 32'hFFFF_FFFF, "RES_CORR_LO after the sample reset");
        apb_expect(result_address(channel, 'h14 + 8 * j), 0, 32'hFFFF_FFFF, "RES_CORR_HI after the sample reset");
      end
    end
    results_service = 1;
    apply_settings(random_settings(0, MODE_CONTINUOUS));
    strobe_when_safe();

    wait_set_received(last_started_strobe());
    apply_settings(random_settings(1, MODE_CONTINUOUS));
    settings = random_settings(1, MODE_CONTINUOUS);
    apply_begin(settings);
    start = now_ns();
    wait_apply_idle(600000.0, 0.0);
    handshake = now_ns() - start;
    apply_end();

    strobe_when_safe();
    wait_capture_done(last_strobe());
    settings = random_settings(1, MODE_CONTINUOUS);
    apply_begin(settings, 1);
    #(real'(random_range(0, 3000000)) / 1000.0);
    note("sample reset while an apply waits for a set");
    pulse_sample_reset();
    finish_interrupted_apply(settings, 1);
    strobe_when_safe();

    wait_set_received(last_started_strobe());
    settings = random_settings(1, MODE_CONTINUOUS);
    apply_begin(settings, 1);
    delay = real'(random_range(0, int'(handshake * 900.0))) / 1000.0;
    note($sformatf("sample reset %0.3f ns into an apply handshake of about %0.3f ns", delay, handshake));
    #(delay);
    pulse_sample_reset();
    finish_interrupted_apply(settings, delay < 0.5 * handshake);
    strobe_when_safe();

    for (int edges = 1; edges <= 16 && errors == 0; edges++)
      link_stop_across_sample_reset(edges);
  endtask

  task automatic test_reset_lnk();
    settings_t settings;
    random_valid(85, 100);
    apply_settings(random_settings(0, MODE_CONTINUOUS));
    results_service = 1;
    strobe_when_safe();
    strobe_when_safe();
    wait_words(words_received + random_range(20, SET_WORDS - 20));
    #(real'(random_range(0, 9999)) / 1000.0);
    pulse_link_reset();
    #(real'(random_range(0, 300000)) / 1000.0);
    pulse_link_reset();
    strobe_when_safe();
    strobe_when_safe();

    stop_after_words = words_received + random_range(600, 3000);
    wait (tready_mode == TREADY_LOW);
    #(real'(random_range(1000000, 3000000)) / 1000.0);
    note("link reset with the FIFO full");
    pulse_link_reset();
    tready_mode = TREADY_HIGH;
    strobe_when_safe();
    wait_words(words_received + random_range(20, 2000));
    settings = random_settings(0, MODE_CONTINUOUS);
    apply_begin(settings);
    #(real'(random_range(0, 500000)) / 1000.0);
    pulse_link_reset();
    apply_end();
    strobe_when_safe();
  endtask

  task automatic test_reset_apb();
    settings_t settings;
    logic [31:0] status;
    real handshake;
    real start;
    real delay;
    random_valid(85, 100);
    settings = random_settings(1, MODE_CONTINUOUS);
    apply_begin(settings);
    start = now_ns();
    wait_apply_idle(600000.0, 0.0);
    handshake = now_ns() - start;
    apply_end();
    results_service = 1;
    strobe_when_safe();
    strobe_when_safe();
    wait_words(words_received + random_range(20, SET_WORDS - 20));
    pulse_apb_reset();
    apb_first_access(ADDR_IRQ_ENABLE, 32'h1A);
    apb_expect(ADDR_IRQ_ENABLE, 32'h1A, 32'hFFFF_FFFF, "IRQ_ENABLE after the first access");
    apb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the APB reset");
    apb_expect(ADDR_WINDOW, 0, 32'hFFFF_FFFF, "WINDOW after the APB reset");
    for (int channel = 0; channel < CHANNELS; channel++)
      apb_expect(ADDR_ALIGN + 12'(4 * channel), 0, 32'hFFFF_FFFF, "ALIGN after the APB reset");
    apb_expect(ADDR_IRQ_STATUS, 0, 32'h1E, "IRQ_STATUS after the APB reset");
    apb_expect(ADDR_STATUS, 32'h2, 32'h3, "STATUS after the APB reset");
    results_service = 1;
    strobe_when_safe();

    settings = random_settings(0, MODE_CONTINUOUS);
    apply_begin(settings);
    delay = real'(random_range(0, int'(handshake * 1000.0))) / 1000.0;
    note($sformatf("APB reset %0.3f ns into an apply handshake of about %0.3f ns", delay, handshake));
    #(delay);
    pulse_apb_reset();
    wait_apply_idle();
    apb_read(ADDR_STATUS, status);
    if (!status[STATUS_RATE]) begin
      note("the apply interrupted by the APB reset was carried out");
      take_settings(settings);
    end else begin
      note("the apply interrupted by the APB reset was not carried out");
    end
    release_holds();
    results_service = 1;
    strobe_when_safe();
  endtask

  task automatic test_reset_all();
    settings_t settings;
    logic [31:0] status;
    bit during_apply;
    random_valid(85, 100);
    strobe_on_release = 1;
    apply_settings(random_settings(random_range(0, 1), MODE_CONTINUOUS));
    results_service = 1;
    strobe_when_safe();
    wait_words(words_received + random_range(20, SET_WORDS - 20));
    during_apply = chance(50);
    if (during_apply) begin
      settings = random_settings(random_range(0, 1), MODE_CONTINUOUS);
      apply_begin(settings, 1);
      #(real'(random_range(0, 1500000)) / 1000.0);
    end
    pulse_all_resets();
    apb_first_access(ADDR_IRQ_ENABLE, 32'h15);
    #300.0;
    if (during_apply) begin
      wait_apply_idle();
      apb_read(ADDR_STATUS, status);
      if (status[STATUS_RATE] || settings.rate == 0) begin
        note("the interrupted apply may have been carried out again, applying fresh settings");
      end
      applied.rate = int'(status[STATUS_RATE]);
      apb_write(ADDR_IRQ_STATUS, 32'h1F);
      release_holds();
      apply_settings(random_settings(random_range(0, 1), MODE_CONTINUOUS), 1);
    end else begin
      check_reset_values(1, 32'h15);
      apply_settings(random_settings(random_range(0, 1), MODE_CONTINUOUS));
    end
    apb_write(ADDR_IRQ_ENABLE, 0);
    results_service = 1;
    strobe_when_safe();
    strobe_when_safe();
  endtask

  task automatic test_backpressure();
    random_valid(85, 100);
    apply_settings(random_settings(0, MODE_CONTINUOUS));
    results_service = 1;
    tready_mode = TREADY_BURSTS;
    repeat (5) begin
      strobe_when_safe();
      if (chance(60)) begin
        #(real'(random_range(500, 8000)));
        give_strobe(KIND_EITHER, chance(50));
      end
    end
    wait_set_received(last_started_strobe());
    tready_mode = TREADY_HIGH;
  endtask

  task automatic test_search();
    settings_t settings;
    longint best_c [CHANNELS];
    longint best_tx [CHANNELS];
    longint best_obs [CHANNELS];
    longint raw_c [CHANNELS];
    int best_lag [CHANNELS];
    int raw_lag [CHANNELS];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      valid_percent[channel] = 100;
      feed_limit[channel] = 0;
      best_lag[channel] = -99;
      raw_lag[channel] = -99;
      raw_c[channel] = -1;
    end
    settings = default_settings();
    settings.mode = MODE_CONTINUOUS;
    for (int channel = 0; channel < CHANNELS; channel++)
      settings.delay[channel] = search_delay[channel];
    apply_settings(settings, 1);
    results_service = 1;
    results_strict = 1;
    for (int window = 0; window < windows; window++) begin
      int first;
      int reads;
      first = window * segment_length + window_offset;
      for (int channel = 0; channel < CHANNELS; channel++)
        feed_limit[channel] = first - 4;
      wait (sample_index[0] == first - 4 && sample_index[3] == first - 4);
      wait_safe();
      for (int channel = 0; channel < CHANNELS; channel++)
        feed_limit[channel] = first + SAMPLES + 64;
      reads = results_read;
      give_strobe(KIND_START, 0, first);
      wait (results_read > reads);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int line;
        line = (channel * 16 + window) * 34;
        if (result_window[channel] != window)
          fail($sformatf("search window %0d: channel %0d reports window %0d", window, channel, result_window[channel]));
        if (result_sum_tx[channel] != search_memory[line] || result_sum_obs[channel] != search_memory[line + 1])
          fail($sformatf("search window %0d, channel %0d: sums %0d %0d, model %0d %0d", window, channel,
                         result_sum_tx[channel], result_sum_obs[channel], search_memory[line], search_memory[line + 1]));
        for (int j = 0; j < correlators; j++) begin
          int lag;
          longint c;
          lag = -16 + window * correlators + j;
          c = result_lag[channel][j];
          if (c != search_memory[line + 2 + lag + 16])
            fail($sformatf("search window %0d, channel %0d, lag %0d: C %0d, model %0d", window, channel, lag,
                           c, search_memory[line + 2 + lag + 16]));
          if (c > raw_c[channel]) begin
            raw_c[channel] = c;
            raw_lag[channel] = lag;
          end
          if (best_lag[channel] == -99 ||
              128'(c) * 128'(best_tx[channel]) * 128'(best_obs[channel]) >
              128'(best_c[channel]) * 128'(result_sum_tx[channel]) * 128'(result_sum_obs[channel])) begin
            best_c[channel] = c;
            best_tx[channel] = result_sum_tx[channel];
            best_obs[channel] = result_sum_obs[channel];
            best_lag[channel] = lag;
          end
        end
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      note($sformatf("channel %0d: normalized peak at lag %0d, raw peak at lag %0d, true lag %0d",
                     channel, best_lag[channel], raw_lag[channel], search_lag[channel]));
      if (best_lag[channel] != search_lag[channel])
        fail($sformatf("channel %0d: normalized search finds lag %0d, true lag %0d", channel, best_lag[channel],
                       search_lag[channel]));
      if (raw_lag[channel] == search_lag[channel])
        fail($sformatf("channel %0d: raw correlation already finds the true lag, the windows are not unequal", channel));
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      feed_limit[channel] = 32'h7FFF_FFFF;
  endtask

  task automatic test_align();
    settings_t settings;
    int channel_jump;
    random_valid(85, 100);
    settings = default_settings();
    settings.mode = MODE_CONTINUOUS;
    settings.window = random_range(0, windows - 1);
    for (int channel = 0; channel < CHANNELS; channel++)
      settings.delay[channel] = 16 - loop_delay[channel];
    apply_settings(settings);
    results_service = 1;
    results_strict = 1;
    strobe_when_safe(1);

    settings = random_settings(0, MODE_CONTINUOUS);
    apply_settings(settings);
    strobe_when_safe();

    channel_jump = random_range(0, 3);
    settings.delay[channel_jump] = settings.delay[channel_jump] < 8 ? 16 : 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel != channel_jump)
        settings.phase[channel] = (settings.phase[channel] + random_range(1, 15)) % 16;
    apply_settings(settings);
    strobe_when_safe(0, random_range(0, 3));
  endtask

  // W1C writes of IRQ_STATUS.drop on every second pclk edge while a dropped strobe sets the bit.
  // apb_irq is registered from IRQ_STATUS, so a set that lasts one cycle still shows on it and a set
  // lost to the clearing write leaves it low.
  task automatic race_drop_clear(inout int met);
    int clear_edges [$];
    int rise_edge;
    int extra;
    bit stop;
    logic [31:0] status;
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    rise_edge = -1;
    extra = random_range(0, 3);
    stop = 0;
    fork
      give_strobe(KIND_DROP, 0, -1, -1, 1);
      begin
        @(posedge pclk);
        repeat (random_range(0, 1))
          @(posedge pclk);
        #1.0;
        while (!stop) begin
          apb_psel = 1;
          apb_penable = 0;
          apb_pwrite = 1;
          apb_paddr = ADDR_IRQ_STATUS;
          apb_pwdata = 1 << IRQ_DROP;
          @(posedge pclk);
          #1.0;
          apb_penable = 1;
          @(posedge pclk);
          #0.5;
          clear_edges.push_back(apb_edge);
          if (rise_edge >= 0) begin
            if (extra == 0)
              stop = 1;
            extra--;
          end
          if (clear_edges.size() > 200)
            stop = 1;
          #0.5;
        end
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = 0;
      end
      while (!stop) begin
        @(negedge pclk);
        if (apb_irq === 1 && rise_edge < 0)
          rise_edge = apb_edge;
      end
    join
    apb_lock = 0;

    apb_read(ADDR_IRQ_STATUS, status);
    if (rise_edge < 0) begin
      fail("a drop met by W1C writes of IRQ_STATUS.drop never showed on apb_irq");
    end else begin
      foreach (clear_edges[i])
        if (clear_edges[i] == rise_edge - 1)
          met++;
      if (status[IRQ_DROP] && clear_edges[$] > rise_edge)
        fail("IRQ_STATUS.drop still set after a later W1C write");
    end
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_DROP);
  endtask

  // Strobes in every second sample clock run across an apply that waits for a set in flight. Both settings
  // count every strobe and cnv_valid is held low, so each strobe must be dropped. The accepting cycle is not
  // seen at the ports, so the stream starts at a random phase, which gives each call an even chance of a
  // strobe in exactly that cycle.
  task automatic strobes_across_accept();
    settings_t settings;
    logic [31:0] drops;
    logic [31:0] status;
    int set_end;
    int first;
    int count;
    bit streaming;

    wait_set_received(last_started_strobe());
    set_end = words_received + SET_WORDS;
    strobe_when_safe();
    wait_capture_done(last_strobe());
    apb_read(ADDR_DROP_COUNT, drops);
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_DROP);
    settings = random_settings(0, MODE_CONTINUOUS);
    apply_begin(settings, 1);

    // with 800 words of the set still to come, the FIFO and the stream output cannot hold them all, so the
    // framer is still writing the set
    wait_words(set_end - 800);
    first = strobes.size();
    hold_frame = 0;
    wait_sample_edges(random_range(0, 1));
    streaming = 1;
    fork
      while (streaming)
        give_strobe(KIND_DROP, 0, -1, -1, 1);
      begin
        apb_read(ADDR_STATUS, status);
        if (!status[STATUS_BUSY])
          fail("the apply ended before the strobe stream began");
        wait_apply_idle(600000.0, 0.0);
        streaming = 0;
      end
    join
    hold_frame = 1;
    count = strobes.size() - first;
    apply_end();

    note($sformatf("%0d strobes across the acceptance of an apply", count));
    apb_expect(ADDR_DROP_COUNT, (drops + 32'(count)) & 32'hFF, 32'hFF, "DROP_COUNT after strobes across an apply");
    expect_irq_status(IRQ_DROP, 1, "drop after strobes across an apply");
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_DROP);
  endtask

  task automatic test_contention();
    settings_t first;
    settings_t second;
    settings_t settings;
    int base;
    int met = 0;
    random_valid(90, 100);
    apply_settings(random_settings(0, MODE_CONTINUOUS));
    results_service = 1;

    strobe_when_safe();
    base = words_received;
    stop_after_words = base + 2 * FRAME_WORDS + random_range(50, 400);
    wait (tready_mode == TREADY_LOW);
    #3000.0;
    strobe_when_safe();
    wait_capture_done(last_strobe());
    wait_sample_edges(20);
    give_strobe(KIND_DROP);
    #1000.0;
    apb_expect(ADDR_DROP_COUNT, 1, 32'hFF, "DROP_COUNT after a strobe with some banks full");
    expect_irq_status(IRQ_DROP, 1, "drop");
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_DROP);
    expect_irq_status(IRQ_DROP, 0, "drop after its clear");

    // a hardware set in the cycle of a clearing write wins
    apb_write(ADDR_IRQ_ENABLE, 1 << IRQ_DROP);
    repeat (12)
      race_drop_clear(met);
    apb_write(ADDR_IRQ_ENABLE, 0);
    note($sformatf("a W1C write met the drop set in its own cycle in %0d of 12 trials", met));
    if (met == 0)
      fail("no W1C write of IRQ_STATUS.drop met the hardware set in the same cycle");

    repeat (243)
      give_strobe(KIND_DROP, 0, -1, -1, 1);
    #500.0;
    apb_expect(ADDR_DROP_COUNT, 0, 32'hFF, "DROP_COUNT after 256 drops");

    first = random_settings(0, MODE_CONTINUOUS);
    second = random_settings(0, MODE_CONTINUOUS);
    second.window = (first.window + 1) % windows;
    apply_begin(first);
    #2000.0;
    apb_expect(ADDR_STATUS, 1, 32'h1, "STATUS.apply_busy while sets wait");
    write_settings(second);
    apb_write(ADDR_COMMAND, 1);
    expect_irq_status(IRQ_APPLY_OVERRUN, 1, "apply_overrun");
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_APPLY_OVERRUN);
    hold_frame = 0;
    give_strobe(KIND_DROP);
    give_strobe(KIND_DROP);
    hold_frame = 1;
    #2000.0;
    apb_expect(ADDR_STATUS, 1, 32'h1, "STATUS.apply_busy while sets wait");
    apb_expect(ADDR_DROP_COUNT, 2, 32'hFF, "DROP_COUNT after strobes during an apply");
    tready_mode = TREADY_HIGH;
    wait_apply_idle();
    if (words_received < base + 2 * SET_WORDS - 700)
      fail($sformatf("apply finished with %0d words of the waiting sets still to come",
                     base + 2 * SET_WORDS - words_received));
    apply_end();
    apb_expect(ADDR_WINDOW, second.window, 32'hF, "WINDOW written during the apply");
    apb_expect(ADDR_ALIGN, {20'b0, 4'(second.phase[0]), 3'b0, 5'(second.delay[0])}, 32'hF1F,
               "ALIGN_0 written during the apply");
    strobe_when_safe();
    apply_settings(second);
    strobe_when_safe();
    give_strobe(KIND_DROP, 0, -1, -1, 1);

    // a counted strobe in the cycle in which an apply is accepted
    repeat (6)
      strobes_across_accept();

    settings = random_settings(0, MODE_SINGLE);
    settings.divider = 2;
    apply_settings(settings);
    wait_safe();
    repeat (3) begin
      give_strobe(KIND_START);
      wait_sample_edges(4);
    end
    wait_safe(1);
    repeat (3) begin
      give_strobe(KIND_START);
      wait_sample_edges(4);
    end
  endtask

  task automatic test_apb_errors();
    settings_t settings;
    logic [31:0] value;
    logic [11:0] bad_address [$];
    logic [31:0] control;
    int first;
    int second;
    check_reset_values();

    bad_address = '{12'h030, 12'h034, 12'h0FC, 12'h10C, 12'h18C, 12'h30C, 12'h17C, 12'h300, 12'h400, 12'h7FC, 12'hFFC,
                    12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h019, 12'h022, 12'h101, 12'h116};
    bad_address.push_back(12'h110 + 12'(8 * correlators));
    bad_address.push_back(12'h294 + 12'(8 * correlators));
    foreach (bad_address[i]) begin
      apb_read(bad_address[i], value, 1);
      apb_write(bad_address[i], 32'h0000_0001, 1);
    end

    apb_write(ADDR_CTRL, {16'b0, 8'h35, 5'b0, 2'd2, 1'b1});
    apb_write(ADDR_WINDOW, 32'(windows - 1));
    apb_write(ADDR_IRQ_ENABLE, 32'h15);
    for (int channel = 0; channel < CHANNELS; channel++)
      apb_write(ADDR_ALIGN + 12'(4 * channel), {20'b0, 4'(channel * 5), 3'b0, 5'(channel == 0 ? 16 : channel * 3)});

    apb_write(ADDR_ID, 32'hFFFF_FFFF, 1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
    apb_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      apb_write(result_address(channel, 'h0), 32'h5, 1);
      apb_write(result_address(channel, 'h4), 32'h5, 1);
      apb_write(result_address(channel, 'h8), 32'h5, 1);
      apb_write(result_address(channel, 'h10 + 8 * (correlators - 1)), 32'h5, 1);
      apb_write(result_address(channel, 'h14 + 8 * (correlators - 1)), 32'h5, 1);
    end
    apb_write(ADDR_CTRL, {16'b0, 8'h00, 5'b0, 2'd3, 1'b0}, 1);
    if (windows < 16) begin
      apb_write(ADDR_WINDOW, 32'(windows), 1);
      apb_write(ADDR_WINDOW, 32'hF, 1);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      apb_write(ADDR_ALIGN + 12'(4 * channel), {20'b0, 4'hF, 3'b0, 5'd17}, 1);
      apb_write(ADDR_ALIGN + 12'(4 * channel), {20'b0, 4'h0, 3'b0, 5'd31}, 1);
    end

    apb_expect(ADDR_ID, {24'h444350, 8'(correlators)}, 32'hFFFF_FFFF, "ID after writes");
    apb_expect(ADDR_CTRL, {16'b0, 8'h35, 5'b0, 2'd2, 1'b0}, 32'hFF07, "CTRL after failed writes");
    apb_expect(ADDR_WINDOW, 32'(windows - 1), 32'hF, "WINDOW after failed writes");
    apb_expect(ADDR_IRQ_ENABLE, 32'h15, 32'h1F, "IRQ_ENABLE");
    apb_expect(ADDR_COMMAND, 0, 32'hFFFF_FFFF, "COMMAND");
    apb_expect(ADDR_STATUS, 0, 32'hFFFF_FFFF, "STATUS after writes");
    apb_expect(ADDR_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT after writes");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      apb_expect(ADDR_ALIGN + 12'(4 * channel), {20'b0, 4'(channel * 5), 3'b0, 5'(channel == 0 ? 16 : channel * 3)},
                 32'hF1F, "ALIGN after failed writes");
      apb_expect(result_address(channel, 'h4), 0, 32'hFFFF_FFFF, "RES_SUM_TX after writes");
    end

    apb_write(ADDR_IRQ_ENABLE, 32'h1F);
    settings = default_settings();
    settings.rate = 0;
    settings.mode = MODE_OFF;
    apply_begin(settings);
    apb_write(ADDR_COMMAND, 1);
    wait_apply_idle();
    #200.0;
    if (apb_irq !== 1)
      fail("apb_irq low with IRQ_STATUS.apply_done and its enable set");
    expect_irq_status(IRQ_APPLY_OVERRUN, 1, "apply_overrun");
    apb_write(ADDR_IRQ_STATUS, 0);
    expect_irq_status(IRQ_APPLY_DONE, 1, "apply_done after writing 0");
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_APPLY_OVERRUN);
    expect_irq_status(IRQ_APPLY_OVERRUN, 0, "apply_overrun after its clear");
    expect_irq_status(IRQ_APPLY_DONE, 1, "apply_done after clearing apply_overrun");
    apb_write(ADDR_IRQ_ENABLE, 1 << IRQ_RESULTS);
    #200.0;
    if (apb_irq !== 0)
      fail("apb_irq high with apply_done set but not enabled");
    apb_write(ADDR_IRQ_ENABLE, 1 << IRQ_APPLY_DONE);
    #200.0;
    if (apb_irq !== 1)
      fail("apb_irq low with apply_done set and enabled");
    apply_end();
    #200.0;
    if (apb_irq !== 0)
      fail("apb_irq high after IRQ_STATUS was cleared");
    apb_write(ADDR_IRQ_ENABLE, 0);

    random_valid(90, 100);
    for (int i = 0; i < 3; i++) begin
      give_strobe(KIND_START);
      wait_sample_edges(6);
    end
    #2000.0;
    apb_expect(ADDR_DROP_COUNT, 0, 32'hFF, "DROP_COUNT with the trigger off");
    expect_irq_status(IRQ_DROP, 0, "drop with the trigger off");

    settings = random_settings(0, MODE_CONTINUOUS);
    apply_settings(settings);
    apb_read(ADDR_CTRL, control);
    if (control[15:0] != {8'(settings.divider), 5'b0, 2'(settings.mode), 1'(settings.rate)})
      fail($sformatf("CTRL reads 0x%08h after an apply", control));
    apb_write(ADDR_IRQ_ENABLE, 1 << IRQ_RESULTS_OVERRUN);
    results_service = 0;
    strobe_when_safe();
    first = last_strobe();
    wait_capture_done(first);
    do begin
      #500.0;
      apb_read(ADDR_STATUS, value);
    end while (!value[STATUS_RESULTS]);
    expect_irq_status(IRQ_RESULTS, 1, "results");
    read_results();
    if (!results_match(first, 0)) begin
      fail("held results differ from the first capture");
      void'(results_match(first, 1));
    end
    strobes[first].results_seen = 1;
    strobe_when_safe();
    second = last_strobe();
    wait_capture_done(second);
    #3000.0;
    expect_irq_status(IRQ_RESULTS_OVERRUN, 1, "results_overrun");
    if (apb_irq !== 1)
      fail("apb_irq low with results_overrun set and enabled");
    read_results();
    if (!results_match(first, 0))
      fail("held results changed while STATUS.results_ready was set");
    strobes[second].results_seen = 1;
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_RESULTS | 1 << IRQ_RESULTS_OVERRUN);
    #1000.0;
    apb_expect(ADDR_STATUS, 0, 32'h4, "STATUS.results_ready after the release");
    expect_irq_status(IRQ_RESULTS, 0, "results after the release");
    results_service = 1;
    results_strict = 1;
    strobe_when_safe();
  endtask

  task automatic finish_test();
    real start;
    int pending_sets;
    int counted;
    start = now_ns();
    tready_mode = TREADY_HIGH;
    stop_after_words = -1;
    forever begin
      pending_sets = 0;
      for (int i = 0; i < strobes.size(); i++) begin
        if (strobes[i].sample_epoch != sample_epoch)
          continue;
        if ((strobes[i].kind == KIND_START && strobes[i].state == STATE_OPEN) ||
            (strobes[i].state == STATE_STARTED && strobes[i].settled_edge < 0))
          pending_sets++;
      end
      if (pending_sets == 0 && frame_words == 0)
        break;
      if (now_ns() - start > 500000.0) begin
        fail($sformatf("%0d sets never arrived", pending_sets));
        break;
      end
      #1000.0;
    end
    #3000.0;
    if (results_service && results_strict) begin
      int last;
      last = last_started_strobe();
      start = now_ns();
      while (last >= 0 && !strobes[last].results_seen && now_ns() - start < 30000.0)
        #1000.0;
      for (int i = 0; i < strobes.size(); i++)
        if (strobes[i].sample_epoch == sample_epoch && strobes[i].kind == KIND_START && !strobes[i].results_seen)
          fail($sformatf("no results were seen for strobe %0d (set %0d)", i, strobes[i].set_number));
    end
    pause_results();
    counted = 0;
    for (int i = 0; i < strobes.size(); i++)
      if (strobes[i].sample_epoch == sample_epoch && strobes[i].kind != KIND_NOT_COUNTED)
        counted++;
    apb_expect(ADDR_DROP_COUNT, 32'((counted - current_set[0] - 1) & 8'hFF), 32'hFF, "DROP_COUNT at the end");
    for (int channel = 0; channel < CHANNELS; channel++)
      if (latency_exact[channel] == 0)
        fail($sformatf("strobe latency never measured exactly in channel %0d", channel));
    if (measure_sets) begin
      $display("FIGURE set_link_cycles %0d", max_set_cycles);
      if (max_set_cycles < 0 || max_set_cycles > 4200)
        fail($sformatf("a wide-mode set took %0d link clocks, at most 4200 allowed", max_set_cycles));
    end
    $display("FIGURE strobe_latency_cycles %0d", max_latency);
    note($sformatf("%0d frames and %0d sets checked, %0d results read, %0d matched, latency wide %0d narrow %0d",
                   frames_checked, sets_completed, results_read, results_matched, latency_wide_seen,
                   latency_narrow_seen));
  endtask

  initial begin : watchdog
    #4000000.0;
    fail("watchdog: the run did not finish within 4 ms of simulated time");
    $finish;
  end

  initial begin : main
    load_vectors();
    wait (clocks_running);
    check_reference();
    check_frame_encoding();
    power_up();
    case (test_name)
      "workload": test_workload();
      "narrow": test_narrow();
      "switch": test_switch();
      "reset_smp": test_reset_smp();
      "reset_lnk": test_reset_lnk();
      "reset_apb": test_reset_apb();
      "reset_all": test_reset_all();
      "backpressure": test_backpressure();
      "apb_errors": test_apb_errors();
      "search": test_search();
      "align": test_align();
      "contention": test_contention();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
