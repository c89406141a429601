module channel_fracfilter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apply,
  input  logic [3:0]  apply_phase,
  input  logic [31:0] delayed_word,
  input  logic        delayed_valid,
  output logic        tap_valid,
  output logic        product_valid,
  output logic        partial_valid,
  output logic        round_valid,
  output logic [31:0] filtered_word,
  output logic        filtered_valid
);

  logic signed [11:0] table_0;
  logic signed [15:0] table_1;
  logic signed [15:0] table_2;
  logic signed [11:0] table_3;

  logic signed [11:0] coef_0;
  logic signed [15:0] coef_1;
  logic signed [15:0] coef_2;
  logic signed [11:0] coef_3;

  logic coef_clk;
  logic tap_clk;
  logic product_clk;
  logic partial_clk;
  logic round_clk;
  logic out_clk;

  // coefficient table, cubic lagrange at a delay of 1 + p/16, scaled by 2^14
  always_comb begin
    case (apply_phase)
      4'd0: begin
        table_0 = 12'sd0;
        table_1 = 16'sd16384;
        table_2 = 16'sd0;
        table_3 = 12'sd0;
      end
      4'd1: begin
        table_0 = -12'sd310;
        table_1 = 16'sd15810;
        table_2 = 16'sd1054;
        table_3 = -12'sd170;
      end
      4'd2: begin
        table_0 = -12'sd560;
        table_1 = 16'sd15120;
        table_2 = 16'sd2160;
        table_3 = -12'sd336;
      end
      4'd3: begin
        table_0 = -12'sd754;
        table_1 = 16'sd14326;
        table_2 = 16'sd3306;
        table_3 = -12'sd494;
      end
      4'd4: begin
        table_0 = -12'sd896;
        table_1 = 16'sd13440;
        table_2 = 16'sd4480;
        table_3 = -12'sd640;
      end
      4'd5: begin
        table_0 = -12'sd990;
        table_1 = 16'sd12474;
        table_2 = 16'sd5670;
        table_3 = -12'sd770;
      end
      4'd6: begin
        table_0 = -12'sd1040;
        table_1 = 16'sd11440;
        table_2 = 16'sd6864;
        table_3 = -12'sd880;
      end
      4'd7: begin
        table_0 = -12'sd1050;
        table_1 = 16'sd10350;
        table_2 = 16'sd8050;
        table_3 = -12'sd966;
      end
      4'd8: begin
        table_0 = -12'sd1024;
        table_1 = 16'sd9216;
        table_2 = 16'sd9216;
        table_3 = -12'sd1024;
      end
      4'd9: begin
        table_0 = -12'sd966;
        table_1 = 16'sd8050;
        table_2 = 16'sd10350;
        table_3 = -12'sd1050;
      end
      4'd10: begin
        table_0 = -12'sd880;
        table_1 = 16'sd6864;
        table_2 = 16'sd11440;
        table_3 = -12'sd1040;
      end
      4'd11: begin
        table_0 = -12'sd770;
        table_1 = 16'sd5670;
        table_2 = 16'sd12474;
        table_3 = -12'sd990;
      end
      4'd12: begin
        table_0 = -12'sd640;
        table_1 = 16'sd4480;
        table_2 = 16'sd13440;
        table_3 = -12'sd896;
      end
      4'd13: begin
        table_0 = -12'sd494;
        table_1 = 16'sd3306;
        table_2 = 16'sd14326;
        table_3 = -12'sd754;
      end
      4'd14: begin
        table_0 = -12'sd336;
        table_1 = 16'sd2160;
        table_2 = 16'sd15120;
        table_3 = -12'sd560;
      end
      default: begin
        table_0 = -12'sd170;
        table_1 = 16'sd1054;
        table_2 = 16'sd15810;
        table_3 = -12'sd310;
      end
    endcase
  end

  // coefficients
  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      ((apply) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // reset to phase 0, the centre tap alone
  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_0 <= 12'sd0;
      coef_1 <= 16'sd16384;
      coef_2  <= 16'sd0;
      coef_3  <= 12'sd0;
    end else begin
      coef_0 <= table_0;
      coef_1 <= table_1;
      coef_2  <= table_2;
      coef_3  <= table_3;
    end
  end

  // stage clocks
  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      ((delayed_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((tap_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      ((product_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      ((partial_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((round_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid      <= 1'b0;
      product_valid  <= 1'b0;
      partial_valid  <= 1'b0;
      round_valid    <= 1'b0;
      filtered_valid <= 1'b0;
    end else begin
      tap_valid      <= delayed_valid;
      product_valid  <= tap_valid;
      partial_valid  <= product_valid;
      round_valid    <= partial_valid;
      filtered_valid <= round_valid;
    end
  end

  // one filter for i [31:16] and one for q [15:0]
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] tap_0;
    logic signed [15:0] tap_1;
    logic signed [15:0] tap_2;
    logic signed [15:0] tap_3;
    logic signed [24:0] product_0_low;
    logic signed [19:0] product_0_high;
    logic signed [24:0] product_1_low;
    logic signed [23:0] product_1_high;
    logic signed [24:0] product_2_low;
    logic signed [23:0] product_2_high;
    logic signed [24:0] product_3_low;
    logic signed [19:0] product_3_high;
    logic signed [31:0] partial_early;
    logic signed [31:0] partial_late;
    logic signed [16:0] rounded;
    logic signed [15:0] saturated;
    logic signed [15:0] result;

    // taps, x[k] to x[k-3]
    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_0 <= '0;
        tap_1 <= '0;
        tap_2 <= '0;
        tap_3 <= '0;
      end else begin
        tap_0 <= delayed_word[16*part+15:16*part];
        tap_1 <= tap_0;
        tap_2 <= tap_1;
        tap_3 <= tap_2;
      end
    end

    // a full 16x16 multiply takes the whole period at the slow corner, so
    // each one is split at coefficient bit 8 and the halves are added in the
    // next stage.
    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_0_low  <= '0;
        product_0_high <= '0;
        product_1_low  <= '0;
        product_1_high <= '0;
        product_2_low  <= '0;
        product_2_high <= '0;
        product_3_low  <= '0;
        product_3_high <= '0;
      end else begin
        product_0_low  <= tap_0 * signed'({1'b0, coef_0[7:0]});
        product_0_high <= tap_0 * signed'(coef_0[11:8]);
        product_1_low  <= tap_1 * signed'({1'b0, coef_1[7:0]});
        product_1_high <= tap_1 * signed'(coef_1[15:8]);
        product_2_low  <= tap_2 * signed'({1'b0, coef_2[7:0]});
        product_2_high <= tap_2 * signed'(coef_2[15:8]);
        product_3_low  <= tap_3 * signed'({1'b0, coef_3[7:0]});
        product_3_high <= tap_3 * signed'(coef_3[11:8]);
      end
    end

    // add pairs of taps
    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_early <= '0;
        partial_late  <= '0;
      end else begin
        partial_early <= 32'(product_0_low) + (32'(product_0_high) <<< 8) + 32'(product_1_low) + (32'(product_1_high) <<< 8);
        partial_late  <= 32'(product_2_low) + (32'(product_2_high) <<< 8) + 32'(product_3_low) + (32'(product_3_high) <<< 8);
      end
    end

    // add and round half up
    always_ff @(posedge round_clk or negedge rst_n) begin
      if (!rst_n) begin
        rounded <= '0;
      end else begin
        rounded <= 17'((partial_early + partial_late + 32'sd8192) >>> 14);
      end
    end

    // saturate
    always_comb begin
      if (rounded[16] != rounded[15]) begin
        saturated = rounded[16] ? -16'sd32768 : 16'sd32767;
      end else begin
        saturated = rounded[15:0];
      end
    end

    always_ff @(posedge out_clk or negedge rst_n) begin
      if (!rst_n) begin
        result <= '0;
      end else begin
        result <= saturated;
      end
    end

    assign filtered_word[16*part+15:16*part] = result;
  end

endmodule
