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
  output logic [3:0]                    res_window,
  output logic [24:0]                   res_sum_tx,
  output logic [24:0]                   res_sum_obs,
  output logic [41*NUM_CORRELATORS-1:0] res_corr
);

  logic       start_request;
  logic       ready_at_pin;
  logic [6:0] refill;
  logic [6:0] refill_next;
  logic       result_clk;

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
    end else begin
      apply         <= ctl_apply;
      apply_delay   <= ctl_delay;
      apply_phase   <= ctl_phase;
      start_request <= ctl_start;
      start_window  <= ctl_window;
      read_request  <= ctl_read;
      read_credit   <= rd_ready;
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
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_window  <= '0;
      res_sum_tx  <= '0;
      res_sum_obs <= '0;
      res_corr    <= '0;
    end else begin
      res_window  <= result_window;
      res_sum_tx  <= result_sum_tx;
      res_sum_obs <= result_sum_obs;
      res_corr    <= result_corr;
    end
  end

endmodule
