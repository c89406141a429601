module channel_magnitude (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] tx_word,
  input  logic [31:0] obs_word,
  input  logic        word_valid,
  output logic [15:0] tx_magnitude,
  output logic [15:0] obs_magnitude,
  output logic        magnitude_valid
);

  logic [1:0][15:0] estimate;
  logic             magnitude_clk;

  // max(|i|, |q|) + min(|i|, |q|) / 2, |-32768| is 32768
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic [31:0] word;
    logic [15:0] abs_i;
    logic [15:0] abs_q;
    logic [15:0] estimate_i_larger;
    logic [15:0] estimate_q_larger;

    if (stream == 0) begin : g_tx
      assign word = tx_word;
    end else begin : g_obs
      assign word = obs_word;
    end

    assign abs_i = word[31] ? 16'(-word[31:16]) : word[31:16];
    assign abs_q = word[15] ? 16'(-word[15:0]) : word[15:0];

    // both sums are formed beside the compare to keep one adder in the path
    assign estimate_i_larger = abs_i + (abs_q >> 1);
    assign estimate_q_larger = abs_q + (abs_i >> 1);
    assign estimate[stream]  = (abs_i > abs_q) ? estimate_i_larger : estimate_q_larger;
  end

  clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      ((word_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_magnitude  <= '0;
      obs_magnitude <= '0;
    end else begin
      tx_magnitude  <= estimate[0];
      obs_magnitude <= estimate[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= word_valid;
    end
  end

endmodule
