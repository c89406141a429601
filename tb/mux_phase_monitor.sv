`timescale 1ns/1ps

// A second instance of top_clocking, switched at random times, because the
// testbench may not probe the mux output inside dut. Both instances see the
// same smp_w and smp_n.
module mux_phase_monitor (
  input  logic smp_w,
  input  logic smp_n,
  input  logic run,
  input  int   switch_count,
  input  int   seed,
  output logic done,
  output int   switches_seen,
  output int   short_phases,
  output real  shortest_phase_ns
);

  localparam real HALF_WIDE_NS = 4.34;

  logic rst_smp_n = 1'b0;
  logic rate_select = 1'b0;
  logic smp_clk;
  logic running_wide;
  logic running_narrow;
  logic unused_lnk;
  logic unused_apb;
  logic [5:0] unused_resets;

  top_clocking u_clocking (
    .smp_w           (smp_w),
    .smp_n           (smp_n),
    .lnk_clk         (1'b0),
    .pclk            (1'b0),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .rst_smp_n       (rst_smp_n),
    .rst_lnk_n       (1'b1),
    .rst_apb_n       (1'b1),
    .rate_select     (rate_select),
    .smp_clk         (smp_clk),
    .lnk_root_clk    (unused_lnk),
    .apb_root_clk    (unused_apb),
    .smp_rst_sync_n  (unused_resets[0]),
    .lnk_rst_sync_n  (unused_resets[1]),
    .apb_rst_sync_n  (unused_resets[2]),
    .apb_joint_rst_n (unused_resets[3]),
    .smp_fifo_rst_n  (unused_resets[4]),
    .lnk_fifo_rst_n  (unused_resets[5]),
    .running_wide    (running_wide),
    .running_narrow  (running_narrow)
  );

  // phase widths at the mux output
  realtime last_edge = 0.0;
  logic measuring = 1'b0;

  initial begin
    short_phases = 0;
    shortest_phase_ns = 1.0e9;
  end

  always @(smp_clk) begin
    if (measuring && last_edge > 0.0) begin
      if ($realtime - last_edge < shortest_phase_ns) begin
        shortest_phase_ns = $realtime - last_edge;
      end
      if ($realtime - last_edge < HALF_WIDE_NS - 0.001) begin
        short_phases = short_phases + 1;
        $display("mux monitor: %s phase of %0.3f ns at %0t", smp_clk ? "low" : "high", $realtime - last_edge, $realtime);
      end
    end
    last_edge = $realtime;
  end

  // random live switches
  int unsigned state;
  int unsigned wait_ps;

  initial begin
    done = 1'b0;
    switches_seen = 0;
    wait (run);
    state = seed;
    #30;
    rst_smp_n = 1'b1;
    wait (running_wide);
    measuring = 1'b1;
    for (int index = 0; index < switch_count; index++) begin
      state = state * 1103515245 + 12345;
      wait_ps = 200000 + (state % 400000);
      #(wait_ps * 1ps);
      rate_select = !rate_select;
      wait (rate_select ? running_narrow : running_wide);
      switches_seen = switches_seen + 1;
    end
    #200;
    measuring = 1'b0;
    done = 1'b1;
  end

endmodule
