module dpdcap_channel #(
  parameter int NUM_CORRELATORS = dpdcap_pkg::NUM_CORRELATORS
) (
  input  logic                          smp_clk,
  input  logic                          smp_rst_n,
  input  logic [31:0]                   cnv_tx,
  input  logic [31:0]                   cnv_obs,
  input  logic                          cnv_valid,
  input  logic                          ctl_apply,
  input  logic [4:0]                    ctl_delay,
  input  logic [3:0]                    ctl_phase,
  input  logic                          ctl_start,
  input  logic [3:0]                    ctl_window,
  input  logic                          ctl_read,
  input  logic [4:0]                    ctl_res_word,
  input  logic                          rd_ready,
  output logic [31:0]                   rd_data,
  output logic                          rd_valid,
  output logic                          rd_last,
  output logic                          res_ready,
  output logic                          res_valid,
  output logic [31:0]                   res_data,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  logic        rst_n;
  logic [31:0] tx_word;
  logic [31:0] obs_word;
  logic        sample_valid;

  logic [31:0] delayed_word;
  logic        delayed_valid;
  logic        tap_valid;
  logic        product_valid;
  logic        partial_valid;
  logic        round_valid;
  logic [31:0] filtered_word;
  logic        filtered_valid;
  logic [31:0] aligned_word;

  logic [15:0] tx_magnitude;
  logic [15:0] obs_magnitude;
  logic        magnitude_valid;

  logic        apply;
  logic [4:0]  apply_delay;
  logic [3:0]  apply_phase;
  logic        start;
  logic [3:0]  start_window;
  logic        read_request;
  logic        read_credit;

  logic        capture_ready_next;
  logic        window_sample;
  logic        window_first;
  logic        window_last;
  logic [1:0]  bank_full;
  logic [1:0]  bank_release;
  logic        read_issue;
  logic        read_bank;
  logic        read_obs;

  logic [3:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][8:0]  sram_address;
  logic [31:0]      sram_tx_data;
  logic [31:0]      sram_obs_data;
  logic [3:0][31:0] sram_data;

  logic                          result_valid;
  logic [3:0]                    result_window;
  logic [24:0]                   result_sum_tx;
  logic [24:0]                   result_sum_obs;
  logic [41*NUM_CORRELATORS-1:0] result_corr;

  // chains are stitched by the flow
  assign scan_out = '0;

  // The top's synchronized reset is retimed here, so that the route from
  // the top and the tree inside the partition each get a full period.
  reset_retime u_reset_retime (
    .clk           (smp_clk),
    .async_rst_n   (smp_rst_n),
    .scan_mode     (scan_mode),
    .retimed_rst_n (rst_n)
  );

  channel_input u_input (
    .clk          (smp_clk),
    .rst_n        (rst_n),
    .cnv_tx       (cnv_tx),
    .cnv_obs      (cnv_obs),
    .cnv_valid    (cnv_valid),
    .tx_word      (tx_word),
    .obs_word     (obs_word),
    .sample_valid (sample_valid)
  );

  channel_delay u_delay (
    .clk           (smp_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .apply         (apply),
    .apply_delay   (apply_delay),
    .obs_word      (obs_word),
    .sample_valid  (sample_valid),
    .delayed_word  (delayed_word),
    .delayed_valid (delayed_valid)
  );

  channel_fracfilter u_fracfilter (
    .clk            (smp_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .apply          (apply),
    .apply_phase    (apply_phase),
    .delayed_word   (delayed_word),
    .delayed_valid  (delayed_valid),
    .tap_valid      (tap_valid),
    .product_valid  (product_valid),
    .partial_valid  (partial_valid),
    .round_valid    (round_valid),
    .filtered_word  (filtered_word),
    .filtered_valid (filtered_valid)
  );

  channel_txdelay u_txdelay (
    .clk          (smp_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tx_word      (tx_word),
    .sample_valid (sample_valid),
    .stage_valid  ({round_valid, partial_valid, product_valid, tap_valid, delayed_valid}),
    .aligned_word (aligned_word)
  );

  channel_magnitude u_magnitude (
    .clk             (smp_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tx_word         (aligned_word),
    .obs_word        (filtered_word),
    .word_valid      (filtered_valid),
    .tx_magnitude    (tx_magnitude),
    .obs_magnitude   (obs_magnitude),
    .magnitude_valid (magnitude_valid)
  );

  channel_correlator #(
    .NUM_CORRELATORS (NUM_CORRELATORS)
  ) u_correlator (
    .clk             (smp_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .start_window    (start_window),
    .tx_magnitude    (tx_magnitude),
    .obs_magnitude   (obs_magnitude),
    .magnitude_valid (magnitude_valid),
    .window_sample   (window_sample),
    .window_first    (window_first),
    .window_last     (window_last),
    .result_valid    (result_valid),
    .result_window   (result_window),
    .result_sum_tx   (result_sum_tx),
    .result_sum_obs  (result_sum_obs),
    .result_corr     (result_corr)
  );

  channel_capture u_capture (
    .clk           (smp_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .tx_word       (aligned_word),
    .obs_word      (filtered_word),
    .word_valid    (filtered_valid),
    .read_issue    (read_issue),
    .read_bank     (read_bank),
    .read_obs      (read_obs),
    .bank_release  (bank_release),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_address  (sram_address),
    .sram_tx_data  (sram_tx_data),
    .sram_obs_data (sram_obs_data),
    .bank_full     (bank_full),
    .ready_next    (capture_ready_next),
    .window_sample (window_sample),
    .window_first  (window_first),
    .window_last   (window_last)
  );

  // bank 0 tx, bank 0 obs, bank 1 tx, bank 1 obs
  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    sram_sp_512x32 u_sram (
      .clk    (smp_clk),
      .enable (sram_enable[sram]),
      .write  (sram_write[sram/2]),
      .addr   (sram_address[sram/2]),
      .wdata  ((sram % 2 == 0) ? sram_tx_data : sram_obs_data),
      .rdata  (sram_data[sram])
    );
  end

  channel_readout u_readout (
    .clk          (smp_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_credit  (read_credit),
    .bank_full    (bank_full),
    .sram_enable  (sram_enable),
    .sram_write   (sram_write),
    .sram_data    (sram_data),
    .read_issue   (read_issue),
    .read_bank    (read_bank),
    .read_obs     (read_obs),
    .bank_release (bank_release),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last)
  );

  channel_control #(
    .NUM_CORRELATORS (NUM_CORRELATORS)
  ) u_control (
    .clk                (smp_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ctl_apply          (ctl_apply),
    .ctl_delay          (ctl_delay),
    .ctl_phase          (ctl_phase),
    .ctl_start          (ctl_start),
    .ctl_window         (ctl_window),
    .ctl_read           (ctl_read),
    .ctl_res_word       (ctl_res_word),
    .rd_ready           (rd_ready),
    .sample_valid       (sample_valid),
    .capture_ready_next (capture_ready_next),
    .result_valid       (result_valid),
    .result_window      (result_window),
    .result_sum_tx      (result_sum_tx),
    .result_sum_obs     (result_sum_obs),
    .result_corr        (result_corr),
    .apply              (apply),
    .apply_delay        (apply_delay),
    .apply_phase        (apply_phase),
    .start              (start),
    .start_window       (start_window),
    .read_request       (read_request),
    .read_credit        (read_credit),
    .res_ready          (res_ready),
    .res_valid          (res_valid),
    .res_data           (res_data)
  );

endmodule
