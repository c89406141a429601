module channel_txdelay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] tx_word,
  input  logic        sample_valid,
  input  logic [4:0]  stage_valid,
  output logic [31:0] aligned_word
);

  logic [18:1][31:0] line;
  logic [5:1][31:0]  stage;
  logic              line_clk;
  logic [5:1]        stage_clk;

  // line of t[k] to t[k-17], read at the last place
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      ((sample_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line <= {line[17:1], tx_word};
    end
  end

  // stages matching the filter pipeline
  for (genvar index = 1; index <= 5; index++) begin : g_stage
    logic [31:0] previous;

    if (index == 1) begin : g_first
      assign previous = line[18];
    end else begin : g_next
      assign previous = stage[index-1];
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      ((stage_valid[index-1]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[index])
    );

    always_ff @(posedge stage_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        stage[index] <= '0;
      end else begin
        stage[index] <= previous;
      end
    end
  end

  assign aligned_word = stage[5];

endmodule
