module channel_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apply,
  input  logic [4:0]  apply_delay,
  input  logic [31:0] obs_word,
  input  logic        sample_valid,
  output logic [31:0] delayed_word,
  output logic        delayed_valid
);

  logic [4:0]         delay;
  logic [16:1][31:0]  line;
  logic [16:0][31:0]  taps;
  logic               line_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (apply) begin
      delay <= apply_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= sample_valid;
    end
  end

  // line of o[k-1] to o[k-16]
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      ((sample_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  assign taps = {line, obs_word};

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line         <= '0;
      delayed_word <= '0;
    end else begin
      line         <= {line[15:1], obs_word};
      delayed_word <= taps[delay];
    end
  end

endmodule
