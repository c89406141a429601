module channel_correlator #(
  parameter int NUM_CORRELATORS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         start,
  input  logic [3:0]                   start_window,
  input  logic [15:0]                  tx_magnitude,
  input  logic [15:0]                  obs_magnitude,
  input  logic                         magnitude_valid,
  input  logic                         window_sample,
  input  logic                         window_first,
  input  logic                         window_last,
  output logic                         result_valid,
  output logic [3:0]                   result_window,
  output logic [24:0]                  result_sum_tx,
  output logic [24:0]                  result_sum_obs,
  output logic [41*NUM_CORRELATORS-1:0] result_corr
);

  localparam int WINDOWS = 32 / NUM_CORRELATORS;
  localparam int WINDOW_BITS = $clog2(WINDOWS);

  logic [3:0]        window_index;
  logic [16:1][15:0] tx_line;
  logic [32:1][15:0] obs_line;
  logic [NUM_CORRELATORS-1:0][15:0] lag_word;

  logic [15:0] tx_operand;
  logic [15:0] obs_operand;
  logic [NUM_CORRELATORS-1:0][15:0] lag_operand;
  logic operand_sample;
  logic operand_first;
  logic operand_last;

  logic [NUM_CORRELATORS-1:0][23:0] product_low;
  logic [NUM_CORRELATORS-1:0][23:0] product_high;
  logic multiply_sample;
  logic multiply_first;
  logic multiply_last;

  logic [NUM_CORRELATORS-1:0][31:0] product;
  logic product_sample;
  logic product_first;
  logic product_last;

  logic [24:0] sum_tx_save;
  logic [24:1] sum_tx_carry;
  logic [24:0] sum_obs_save;
  logic [24:1] sum_obs_carry;
  logic [24:0] sum_tx_save_next;
  logic [24:1] sum_tx_carry_next;
  logic [24:0] sum_obs_save_next;
  logic [24:1] sum_obs_carry_next;

  logic [NUM_CORRELATORS-1:0][40:0] corr_save;
  logic [NUM_CORRELATORS-1:0][40:1] corr_carry;
  logic [NUM_CORRELATORS-1:0][40:0] corr_save_next;
  logic [NUM_CORRELATORS-1:0][40:1] corr_carry_next;
  logic [3:0] accumulate_window;
  logic       accumulate_last;

  logic [NUM_CORRELATORS-1:0][20:0] corr_low;
  logic [NUM_CORRELATORS-1:0]       corr_low_carry;

  logic lag_clk;
  logic operand_clk;
  logic multiply_clk;
  logic product_clk;
  logic accumulate_clk;
  logic resolve_clk;

  // window of the next capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_index <= '0;
    end else if (start) begin
      window_index <= start_window;
    end
  end

  // lag lines, a[n-1] to a[n-16] and b[n-1] to b[n-32]
  clock_gate u_lag_gate (
    .clk         (clk),
    .enable      ((magnitude_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_line  <= '0;
      obs_line <= '0;
    end else begin
      tx_line  <= {tx_line[15:1], tx_magnitude};
      obs_line <= {obs_line[31:1], obs_magnitude};
    end
  end

  // lag select, correlator j reads b[n-32+w*N+j]
  always_comb begin
    for (int j = 0; j < NUM_CORRELATORS; j++) begin
      lag_word[j] = obs_line[32-j];
      for (int w = 1; w < WINDOWS; w++) begin
        if (window_index[WINDOW_BITS-1:0] == WINDOW_BITS'(w)) begin
          lag_word[j] = obs_line[32-w*NUM_CORRELATORS-j];
        end
      end
    end
  end

  // operands
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((window_sample) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_operand  <= '0;
      obs_operand <= '0;
      lag_operand <= '0;
    end else begin
      tx_operand  <= tx_line[16];
      obs_operand <= obs_line[16];
      lag_operand <= lag_word;
    end
  end

  // window flags along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sample  <= 1'b0;
      operand_first   <= 1'b0;
      operand_last    <= 1'b0;
      multiply_sample <= 1'b0;
      multiply_first  <= 1'b0;
      multiply_last   <= 1'b0;
      product_sample  <= 1'b0;
      product_first   <= 1'b0;
      product_last    <= 1'b0;
      accumulate_last <= 1'b0;
      result_valid    <= 1'b0;
    end else begin
      operand_sample  <= window_sample;
      operand_first   <= window_first;
      operand_last    <= window_last;
      multiply_sample <= operand_sample;
      multiply_first  <= operand_first;
      multiply_last   <= operand_last;
      product_sample  <= multiply_sample;
      product_first   <= multiply_first;
      product_last    <= multiply_last;
      accumulate_last <= product_last;
      result_valid    <= accumulate_last;
    end
  end

  // multiply, and the magnitude sums in the same stage
  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((operand_sample) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  for (genvar bit_index = 0; bit_index < 25; bit_index++) begin : g_sum_row
    logic tx_addend;
    logic obs_addend;
    logic tx_carry_in;
    logic obs_carry_in;

    if (bit_index < 16) begin : g_low
      assign tx_addend  = tx_operand[bit_index];
      assign obs_addend = obs_operand[bit_index];
    end else begin : g_high
      assign tx_addend  = 1'b0;
      assign obs_addend = 1'b0;
    end

    if (bit_index == 0) begin : g_first
      assign tx_carry_in  = 1'b0;
      assign obs_carry_in = 1'b0;
    end else begin : g_next
      assign tx_carry_in  = sum_tx_carry[bit_index];
      assign obs_carry_in = sum_obs_carry[bit_index];
    end

    assign sum_tx_save_next[bit_index]  = sum_tx_save[bit_index] ^ tx_carry_in ^ tx_addend;
    assign sum_obs_save_next[bit_index] = sum_obs_save[bit_index] ^ obs_carry_in ^ obs_addend;

    if (bit_index < 24) begin : g_carry
      assign sum_tx_carry_next[bit_index+1]  = (sum_tx_save[bit_index] & tx_carry_in) | (sum_tx_save[bit_index] & tx_addend) | (tx_carry_in & tx_addend);
      assign sum_obs_carry_next[bit_index+1] = (sum_obs_save[bit_index] & obs_carry_in) | (sum_obs_save[bit_index] & obs_addend) | (obs_carry_in & obs_addend);
    end
  end

  // each multiply is split at bit 8 of the lag operand, because a full
  // 16x16 multiply takes the whole period at the slow corner.
  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low   <= '0;
      product_high  <= '0;
      sum_tx_save   <= '0;
      sum_tx_carry  <= '0;
      sum_obs_save  <= '0;
      sum_obs_carry <= '0;
    end else begin
      for (int j = 0; j < NUM_CORRELATORS; j++) begin
        product_low[j]  <= tx_operand * lag_operand[j][7:0];
        product_high[j] <= tx_operand * lag_operand[j][15:8];
      end
      if (operand_first) begin
        sum_tx_save   <= 25'(tx_operand);
        sum_tx_carry  <= '0;
        sum_obs_save  <= 25'(obs_operand);
        sum_obs_carry <= '0;
      end else begin
        sum_tx_save   <= sum_tx_save_next;
        sum_tx_carry  <= sum_tx_carry_next;
        sum_obs_save  <= sum_obs_save_next;
        sum_obs_carry <= sum_obs_carry_next;
      end
    end
  end

  // products
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((multiply_sample) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      for (int j = 0; j < NUM_CORRELATORS; j++) begin
        product[j] <= 32'(product_low[j]) + {product_high[j], 8'd0};
      end
    end
  end

  // correlation accumulators, one row of full adders per sample
  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      ((product_sample) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  for (genvar j = 0; j < NUM_CORRELATORS; j++) begin : g_corr
    for (genvar bit_index = 0; bit_index < 41; bit_index++) begin : g_row
      logic addend;
      logic carry_in;

      if (bit_index < 32) begin : g_low
        assign addend = product[j][bit_index];
      end else begin : g_high
        assign addend = 1'b0;
      end

      if (bit_index == 0) begin : g_first
        assign carry_in = 1'b0;
      end else begin : g_next
        assign carry_in = corr_carry[j][bit_index];
      end

      assign corr_save_next[j][bit_index] = corr_save[j][bit_index] ^ carry_in ^ addend;

      if (bit_index < 40) begin : g_carry
        assign corr_carry_next[j][bit_index+1] = (corr_save[j][bit_index] & carry_in) | (corr_save[j][bit_index] & addend) | (carry_in & addend);
      end
    end
  end

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_save         <= '0;
      corr_carry        <= '0;
      accumulate_window <= '0;
    end else begin
      for (int j = 0; j < NUM_CORRELATORS; j++) begin
        if (product_first) begin
          corr_save[j]  <= 41'(product[j]);
          corr_carry[j] <= '0;
        end else begin
          corr_save[j]  <= corr_save_next[j];
          corr_carry[j] <= corr_carry_next[j];
        end
      end
      if (product_first) begin
        accumulate_window <= window_index;
      end
    end
  end

  // resolve, sums and low halves in the cycle after the window ends
  clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      ((accumulate_last) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  always_ff @(posedge resolve_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_low       <= '0;
      corr_low_carry <= '0;
      result_sum_tx  <= '0;
      result_sum_obs <= '0;
    end else begin
      for (int j = 0; j < NUM_CORRELATORS; j++) begin
        {corr_low_carry[j], corr_low[j]} <= 22'(corr_save[j][20:0]) + 22'({corr_carry[j][20:1], 1'b0});
      end
      result_sum_tx  <= sum_tx_save + {sum_tx_carry, 1'b0};
      result_sum_obs <= sum_obs_save + {sum_obs_carry, 1'b0};
    end
  end

  // the high halves are added straight from the accumulators in the next
  // cycle, to save a register stage. this is safe because a start is taken
  // only after res_ready has been high for a cycle, so the next window
  // reaches the accumulators after that cycle at the earliest.
  for (genvar j = 0; j < NUM_CORRELATORS; j++) begin : g_result
    logic [19:0] high;

    assign high = corr_save[j][40:21] + corr_carry[j][40:21] + 20'(corr_low_carry[j]);
    assign result_corr[41*j+40:41*j] = {high, corr_low[j]};
  end

  assign result_window  = accumulate_window;

endmodule
