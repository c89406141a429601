module clock_gate_mux (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // no test enable: the scan mux after the glitch-free mux bypasses it
  sg13g2_lgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .GCLK (gated_clk)
  );

endmodule
