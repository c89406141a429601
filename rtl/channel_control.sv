module channel_control #(
  parameter int NUM_CORRELATORS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          ctl_apply,
  input  logic [4:0]                    ctl_delay,
  input  logic [3:0]                    ctl_phase,
  input  logic                          ctl_start,
  input  logic [3:0]                    ctl_window,
  input  logic                          ctl_read,
  input  logic [4:0]                    ctl_res_word,
  input  logic                          rd_ready,
  input  logic                          sample_valid,
  input  logic                          capture_ready_next,
  input  logic                          result_valid,
  input  logic [3:0]                    result_window,
  input  logic [24:0]                   result_sum_tx,
  input  logic [24:0]                   result_sum_obs,
  input  logic [41*NUM_CORRELATORS-1:0] result_corr,
  output logic                          apply,
  output logic [4:0]                    apply_delay,
  output logic [3:0]                    apply_phase,
  output logic                          start,
  output logic [3:0]                    start_window,
  output logic                          read_request,
  output logic                          read_credit,
  output logic                          res_ready,
  output logic                          res_valid,
  output logic [31:0]                   res_data
);

  logic       start_request;
  logic       ready_at_pin;
  logic [6:0] refill;
  logic [6:0] refill_next;
  logic       result_clk;
  logic [4:0] res_word;

  logic [3:0]                    held_window;
  logic [24:0]                   held_sum_tx;
  logic [24:0]                   held_sum_obs;
  logic [41*NUM_CORRELATORS-1:0] held_corr;
  logic [31:0]                   word_value;

  // boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply         <= 1'b0;
      apply_delay   <= '0;
      apply_phase   <= '0;
      start_request <= 1'b0;
      start_window  <= '0;
      read_request  <= 1'b0;
      read_credit   <= 1'b0;
      res_word      <= '0;
    end else begin
      apply         <= ctl_apply;
      apply_delay   <= ctl_delay;
      apply_phase   <= ctl_phase;
      start_request <= ctl_start;
      start_window  <= ctl_window;
      read_request  <= ctl_read;
      read_credit   <= rd_ready;
      res_word      <= ctl_res_word;
    end
  end

  // a start is taken only if res_ready was high at the pin together with
  // ctl_start and is still high, and no apply arrives with it, so that no
  // capture mixes old and new settings.
  assign start = start_request & ready_at_pin & res_ready & ~apply;

  // valid samples still to enter the port register after an apply
  always_comb begin
    if (apply) begin
      refill_next = 7'd64;
    end else if ((refill != 7'd0) & sample_valid) begin
      refill_next = refill - 7'd1;
    end else begin
      refill_next = refill;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill       <= '0;
      res_ready    <= 1'b0;
      ready_at_pin <= 1'b0;
      res_valid    <= 1'b0;
    end else begin
      refill       <= refill_next;
      res_ready    <= capture_ready_next & (refill_next == 7'd0);
      ready_at_pin <= res_ready;
      res_valid    <= result_valid;
    end
  end

  // results, held until the next window ends
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((result_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_window  <= '0;
      held_sum_tx  <= '0;
      held_sum_obs <= '0;
      held_corr    <= '0;
    end else begin
      held_window  <= result_window;
      held_sum_tx  <= result_sum_tx;
      held_sum_obs <= result_sum_obs;
      held_corr    <= result_corr;
    end
  end

  // result words, laid out as the APB result registers (word 3 unused)
  always_comb begin
    word_value = 32'd0;
    if (res_word == 5'd0) begin
      word_value = {28'd0, held_window};
    end else if (res_word == 5'd1) begin
      word_value = {7'd0, held_sum_tx};
    end else if (res_word == 5'd2) begin
      word_value = {7'd0, held_sum_obs};
    end
    for (int j = 0; j < NUM_CORRELATORS; j++) begin
      if (res_word == 5'(4 + 2 * j)) begin
        word_value = held_corr[41*j +: 32];
      end
      if (res_word == 5'(5 + 2 * j)) begin
        word_value = {23'd0, held_corr[41*j+32 +: 9]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= word_value;
    end
  end

endmodule
