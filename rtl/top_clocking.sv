module top_clocking (
  input  logic smp_w,
  input  logic smp_n,
  input  logic lnk_clk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_smp_n,
  input  logic rst_lnk_n,
  input  logic rst_apb_n,
  input  logic rate_select,
  output logic smp_clk,
  output logic lnk_root_clk,
  output logic apb_root_clk,
  output logic smp_rst_sync_n,
  output logic lnk_rst_sync_n,
  output logic apb_rst_sync_n,
  output logic apb_joint_rst_n,
  output logic smp_fifo_rst_n,
  output logic lnk_fifo_rst_n,
  output logic running_wide,
  output logic running_narrow
);

  logic wide_rst_n;
  logic narrow_rst_n;
  logic select_at_wide;
  logic select_at_narrow;
  logic narrow_enable_at_wide;
  logic wide_enable_at_narrow;
  logic wide_enable;
  logic narrow_enable;
  logic wide_gated_clk;
  logic narrow_gated_clk;
  logic smp_mux_clk;
  logic wide_enable_seen;
  logic narrow_enable_seen;

  // mux enable resets, one per source clock
  reset_sync u_reset_sync_wide (
    .clk         (smp_w),
    .async_rst_n (rst_smp_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (wide_rst_n)
  );

  reset_sync u_reset_sync_narrow (
    .clk         (smp_n),
    .async_rst_n (rst_smp_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (narrow_rst_n)
  );

  // wide side
  sync_2ff u_sync_select_wide (
    .clk      (smp_w),
    .rst_n    (wide_rst_n),
    .async_in (rate_select),
    .sync_out (select_at_wide)
  );

  sync_2ff u_sync_narrow_enable_wide (
    .clk      (smp_w),
    .rst_n    (wide_rst_n),
    .async_in (narrow_enable),
    .sync_out (narrow_enable_at_wide)
  );

  always_ff @(posedge smp_w or negedge wide_rst_n) begin
    if (!wide_rst_n) begin
      wide_enable <= 1'b0;
    end else begin
      wide_enable <= !select_at_wide && !narrow_enable_at_wide;
    end
  end

  // narrow side
  sync_2ff u_sync_select_narrow (
    .clk      (smp_n),
    .rst_n    (narrow_rst_n),
    .async_in (rate_select),
    .sync_out (select_at_narrow)
  );

  sync_2ff u_sync_wide_enable_narrow (
    .clk      (smp_n),
    .rst_n    (narrow_rst_n),
    .async_in (wide_enable),
    .sync_out (wide_enable_at_narrow)
  );

  always_ff @(posedge smp_n or negedge narrow_rst_n) begin
    if (!narrow_rst_n) begin
      narrow_enable <= 1'b0;
    end else begin
      narrow_enable <= select_at_narrow && !wide_enable_at_narrow;
    end
  end

  // glitch-free mux cells
  clock_gate_mux u_smp_w_gate (
    .clk       (smp_w),
    .enable    (wide_enable),
    .gated_clk (wide_gated_clk)
  );

  clock_gate_mux u_smp_n_gate (
    .clk       (smp_n),
    .enable    (narrow_enable),
    .gated_clk (narrow_gated_clk)
  );

  clock_or u_smp_or (
    .clk_a   (wide_gated_clk),
    .clk_b   (narrow_gated_clk),
    .clk_out (smp_mux_clk)
  );

  // scan muxes at the roots
  clock_mux u_smp_scan_mux (
    .clk_func    (smp_mux_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (smp_clk)
  );

  clock_mux u_lnk_scan_mux (
    .clk_func    (lnk_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (lnk_root_clk)
  );

  clock_mux u_pclk_scan_mux (
    .clk_func    (pclk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (apb_root_clk)
  );

  // domain resets
  reset_sync u_reset_sync_smp (
    .clk         (smp_clk),
    .async_rst_n (rst_smp_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (smp_rst_sync_n)
  );

  reset_sync u_reset_sync_lnk (
    .clk         (lnk_root_clk),
    .async_rst_n (rst_lnk_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (lnk_rst_sync_n)
  );

  reset_sync u_reset_sync_apb (
    .clk         (apb_root_clk),
    .async_rst_n (rst_apb_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (apb_rst_sync_n)
  );

  // joint resets assert only while both named ports are low, which is the
  // power-on case. They clear the state that a reset of one domain alone
  // must leave intact: the apply request and its crossings, and the FIFO
  // pointers with their clear handshake.
  reset_sync u_reset_sync_apb_joint (
    .clk         (apb_root_clk),
    .async_rst_n (rst_apb_n | rst_smp_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (apb_joint_rst_n)
  );

  reset_sync u_reset_sync_smp_fifo (
    .clk         (smp_clk),
    .async_rst_n (rst_smp_n | rst_lnk_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (smp_fifo_rst_n)
  );

  reset_sync u_reset_sync_lnk_fifo (
    .clk         (lnk_root_clk),
    .async_rst_n (rst_smp_n | rst_lnk_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (lnk_fifo_rst_n)
  );

  // selected side seen running on the sample clock
  sync_2ff u_sync_wide_enable_smp (
    .clk      (smp_clk),
    .rst_n    (smp_rst_sync_n),
    .async_in (wide_enable),
    .sync_out (wide_enable_seen)
  );

  sync_2ff u_sync_narrow_enable_smp (
    .clk      (smp_clk),
    .rst_n    (smp_rst_sync_n),
    .async_in (narrow_enable),
    .sync_out (narrow_enable_seen)
  );

  assign running_wide   = wide_enable_seen && !narrow_enable_seen;
  assign running_narrow = narrow_enable_seen && !wide_enable_seen;

endmodule
