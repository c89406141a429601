module reset_retime (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic retimed_rst_n
);

  logic stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // held inactive in scan so that shifting this flop resets nothing
  assign retimed_rst_n = stage | scan_mode;

endmodule
