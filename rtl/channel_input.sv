module channel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cnv_tx,
  input  logic [31:0] cnv_obs,
  input  logic        cnv_valid,
  output logic [31:0] tx_word,
  output logic [31:0] obs_word,
  output logic        sample_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_word      <= '0;
      obs_word     <= '0;
      sample_valid <= 1'b0;
    end else begin
      tx_word      <= cnv_tx;
      obs_word     <= cnv_obs;
      sample_valid <= cnv_valid;
    end
  end

endmodule
