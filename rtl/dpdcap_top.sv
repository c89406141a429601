module dpdcap_top #(
  parameter int NUM_CORRELATORS = dpdcap_pkg::NUM_CORRELATORS
) (
  input  logic [31:0] cnv_tx_0,
  input  logic [31:0] cnv_obs_0,
  input  logic        cnv_valid_0,
  input  logic [31:0] cnv_tx_1,
  input  logic [31:0] cnv_obs_1,
  input  logic        cnv_valid_1,
  input  logic [31:0] cnv_tx_2,
  input  logic [31:0] cnv_obs_2,
  input  logic        cnv_valid_2,
  input  logic [31:0] cnv_tx_3,
  input  logic [31:0] cnv_obs_3,
  input  logic        cnv_valid_3,
  input  logic        cnv_frame,
  input  logic        smp_w,
  input  logic        smp_n,
  input  logic        rst_smp_n,
  input  logic        lnk_clk,
  input  logic        rst_lnk_n,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);


  logic smp_clk;
  logic lnk_root_clk;
  logic apb_root_clk;
  logic smp_rst_sync_n;
  logic smp_rst_n;
  logic lnk_rst_sync_n;
  logic apb_rst_sync_n;
  logic apb_joint_rst_n;
  logic smp_fifo_rst_n;
  logic lnk_fifo_rst_n;
  logic running_wide;
  logic running_narrow;

  logic            apply_request;
  logic            apply_ack;
  logic            hold_rate;
  logic [1:0]      hold_trigger_mode;
  logic [7:0]      hold_divider;
  logic [3:0]      hold_window;
  logic [3:0][4:0] hold_delay;
  logic [3:0][3:0] hold_phase;
  logic            applied_rate;
  logic [3:0][4:0] applied_delay;
  logic [3:0][3:0] applied_phase;
  logic            framer_empty;
  logic            set_push;
  logic [3:0]      set_window;
  logic [31:0]     set_strobes;
  logic [7:0]      set_drops;
  logic            drop_event;
  logic [7:0]      drop_gray;
  logic            capture_done;

  logic [3:0][31:0] cnv_tx;
  logic [3:0][31:0] cnv_obs;
  logic [3:0]       cnv_valid;
  logic [3:0]       ctl_apply;
  logic [3:0][4:0]  ctl_delay;
  logic [3:0][3:0]  ctl_phase;
  logic [3:0]       ctl_start;
  logic [3:0][3:0]  ctl_window;
  logic [3:0]       ctl_read;
  logic [3:0]       rd_ready;
  logic [3:0][31:0] rd_data;
  logic [3:0]       rd_valid;
  logic [3:0]       rd_last;
  logic [3:0]       res_ready;
  logic [3:0]       res_valid;
  logic [3:0][31:0] res_data;
  logic [4:0]       res_word;
  logic [3:0][7:0]  channel_scan_out;

  logic [1:0]  fifo_write_enable;
  logic [7:0]  fifo_write_addr;
  logic [31:0] fifo_write_data;
  logic [1:0]  fifo_read_enable;
  logic [7:0]  fifo_read_addr;
  logic [31:0] fifo_read_data_0;
  logic [31:0] fifo_read_data_1;
  logic [9:0]  write_gray;
  logic [9:0]  read_gray;
  logic        clear_request;
  logic        clear_ack;
  logic        clear_wanted;

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  top_clocking u_clocking (
    .smp_w           (smp_w),
    .smp_n           (smp_n),
    .lnk_clk         (lnk_clk),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .rst_smp_n       (rst_smp_n),
    .rst_lnk_n       (rst_lnk_n),
    .rst_apb_n       (rst_apb_n),
    .rate_select     (applied_rate),
    .smp_clk         (smp_clk),
    .lnk_root_clk    (lnk_root_clk),
    .apb_root_clk    (apb_root_clk),
    .smp_rst_sync_n  (smp_rst_sync_n),
    .lnk_rst_sync_n  (lnk_rst_sync_n),
    .apb_rst_sync_n  (apb_rst_sync_n),
    .apb_joint_rst_n (apb_joint_rst_n),
    .smp_fifo_rst_n  (smp_fifo_rst_n),
    .lnk_fifo_rst_n  (lnk_fifo_rst_n),
    .running_wide    (running_wide),
    .running_narrow  (running_narrow)
  );

  // the top's own sample logic leaves reset on the same edge as the
  // channels, which retime the synchronized reset once more
  reset_retime u_reset_retime_smp (
    .clk           (smp_clk),
    .async_rst_n   (smp_rst_sync_n),
    .scan_mode     (scan_mode),
    .retimed_rst_n (smp_rst_n)
  );

  top_apb #(
    .NUM_CORRELATORS (NUM_CORRELATORS)
  ) u_apb (
    .apb_clk           (apb_root_clk),
    .apb_rst_n         (apb_rst_sync_n),
    .apb_joint_rst_n   (apb_joint_rst_n),
    .smp_clk           (smp_clk),
    .smp_rst_n         (smp_rst_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .apply_request     (apply_request),
    .apply_ack         (apply_ack),
    .hold_rate         (hold_rate),
    .hold_trigger_mode (hold_trigger_mode),
    .hold_divider      (hold_divider),
    .hold_window       (hold_window),
    .hold_delay        (hold_delay),
    .hold_phase        (hold_phase),
    .applied_rate      (applied_rate),
    .drop_gray         (drop_gray),
    .drop_event        (drop_event),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_word          (res_word),
    .capture_done      (capture_done)
  );

  top_trigger #(
    .NUM_CORRELATORS (NUM_CORRELATORS)
  ) u_trigger (
    .smp_clk           (smp_clk),
    .smp_rst_n         (smp_rst_n),
    .cnv_frame         (cnv_frame),
    .res_ready         (res_ready),
    .apply_request     (apply_request),
    .apply_ack         (apply_ack),
    .hold_rate         (hold_rate),
    .hold_trigger_mode (hold_trigger_mode),
    .hold_divider      (hold_divider),
    .hold_window       (hold_window),
    .hold_delay        (hold_delay),
    .hold_phase        (hold_phase),
    .running_wide      (running_wide),
    .running_narrow    (running_narrow),
    .framer_empty      (framer_empty),
    .applied_rate      (applied_rate),
    .applied_delay     (applied_delay),
    .applied_phase     (applied_phase),
    .set_push          (set_push),
    .set_window        (set_window),
    .set_strobes       (set_strobes),
    .set_drops         (set_drops),
    .drop_event        (drop_event),
    .drop_gray         (drop_gray),
    .ctl_start         (ctl_start),
    .ctl_window        (ctl_window),
    .ctl_apply         (ctl_apply),
    .ctl_delay         (ctl_delay),
    .ctl_phase         (ctl_phase)
  );

  top_framer u_framer (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .fifo_rst_n    (smp_fifo_rst_n),
    .set_push      (set_push),
    .set_window    (set_window),
    .set_strobes   (set_strobes),
    .set_drops     (set_drops),
    .applied_rate  (applied_rate),
    .applied_delay (applied_delay),
    .applied_phase (applied_phase),
    .capture_done  (capture_done),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .rd_last       (rd_last),
    .rd_ready      (rd_ready),
    .ctl_read      (ctl_read),
    .framer_empty  (framer_empty),
    .write_enable  (fifo_write_enable),
    .write_addr    (fifo_write_addr),
    .write_data    (fifo_write_data),
    .write_gray    (write_gray),
    .clear_request (clear_request),
    .read_gray     (read_gray),
    .clear_ack     (clear_ack),
    .clear_wanted  (clear_wanted)
  );

  // FIFO, words 0 to 255 in the first SRAM and 256 to 511 in the second
  sram_tp_256x32 u_fifo_ram_0 (
    .write_clk    (smp_clk),
    .write_enable (fifo_write_enable[0]),
    .write_addr   (fifo_write_addr),
    .write_data   (fifo_write_data),
    .read_clk     (lnk_root_clk),
    .read_enable  (fifo_read_enable[0]),
    .read_addr    (fifo_read_addr),
    .read_data    (fifo_read_data_0)
  );

  sram_tp_256x32 u_fifo_ram_1 (
    .write_clk    (smp_clk),
    .write_enable (fifo_write_enable[1]),
    .write_addr   (fifo_write_addr),
    .write_data   (fifo_write_data),
    .read_clk     (lnk_root_clk),
    .read_enable  (fifo_read_enable[1]),
    .read_addr    (fifo_read_addr),
    .read_data    (fifo_read_data_1)
  );

  top_linkout u_linkout (
    .lnk_clk       (lnk_root_clk),
    .lnk_rst_n     (lnk_rst_sync_n),
    .fifo_rst_n    (lnk_fifo_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .read_enable   (fifo_read_enable),
    .read_addr     (fifo_read_addr),
    .read_data_0   (fifo_read_data_0),
    .read_data_1   (fifo_read_data_1),
    .write_gray    (write_gray),
    .clear_request (clear_request),
    .read_gray     (read_gray),
    .clear_ack     (clear_ack),
    .clear_wanted  (clear_wanted)
  );

  // channel inputs go straight to the partitions
  assign cnv_tx[0]    = cnv_tx_0;
  assign cnv_obs[0]   = cnv_obs_0;
  assign cnv_valid[0] = cnv_valid_0;
  assign cnv_tx[1]    = cnv_tx_1;
  assign cnv_obs[1]   = cnv_obs_1;
  assign cnv_valid[1] = cnv_valid_1;
  assign cnv_tx[2]    = cnv_tx_2;
  assign cnv_obs[2]   = cnv_obs_2;
  assign cnv_valid[2] = cnv_valid_2;
  assign cnv_tx[3]    = cnv_tx_3;
  assign cnv_obs[3]   = cnv_obs_3;
  assign cnv_valid[3] = cnv_valid_3;

  dpdcap_channel u_channel_0 (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_sync_n),
    .cnv_tx      (cnv_tx[0]),
    .cnv_obs     (cnv_obs[0]),
    .cnv_valid   (cnv_valid[0]),
    .ctl_apply   (ctl_apply[0]),
    .ctl_delay   (ctl_delay[0]),
    .ctl_phase   (ctl_phase[0]),
    .ctl_start   (ctl_start[0]),
    .ctl_window  (ctl_window[0]),
    .ctl_read    (ctl_read[0]),
    .ctl_res_word (res_word),
    .rd_ready    (rd_ready[0]),
    .rd_data     (rd_data[0]),
    .rd_valid    (rd_valid[0]),
    .rd_last     (rd_last[0]),
    .res_ready   (res_ready[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (8'd0),
    .scan_out    (channel_scan_out[0])
  );

  dpdcap_channel u_channel_1 (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_sync_n),
    .cnv_tx      (cnv_tx[1]),
    .cnv_obs     (cnv_obs[1]),
    .cnv_valid   (cnv_valid[1]),
    .ctl_apply   (ctl_apply[1]),
    .ctl_delay   (ctl_delay[1]),
    .ctl_phase   (ctl_phase[1]),
    .ctl_start   (ctl_start[1]),
    .ctl_window  (ctl_window[1]),
    .ctl_read    (ctl_read[1]),
    .ctl_res_word (res_word),
    .rd_ready    (rd_ready[1]),
    .rd_data     (rd_data[1]),
    .rd_valid    (rd_valid[1]),
    .rd_last     (rd_last[1]),
    .res_ready   (res_ready[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (8'd0),
    .scan_out    (channel_scan_out[1])
  );

  dpdcap_channel u_channel_2 (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_sync_n),
    .cnv_tx      (cnv_tx[2]),
    .cnv_obs     (cnv_obs[2]),
    .cnv_valid   (cnv_valid[2]),
    .ctl_apply   (ctl_apply[2]),
    .ctl_delay   (ctl_delay[2]),
    .ctl_phase   (ctl_phase[2]),
    .ctl_start   (ctl_start[2]),
    .ctl_window  (ctl_window[2]),
    .ctl_read    (ctl_read[2]),
    .ctl_res_word (res_word),
    .rd_ready    (rd_ready[2]),
    .rd_data     (rd_data[2]),
    .rd_valid    (rd_valid[2]),
    .rd_last     (rd_last[2]),
    .res_ready   (res_ready[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (8'd0),
    .scan_out    (channel_scan_out[2])
  );

  dpdcap_channel u_channel_3 (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_sync_n),
    .cnv_tx      (cnv_tx[3]),
    .cnv_obs     (cnv_obs[3]),
    .cnv_valid   (cnv_valid[3]),
    .ctl_apply   (ctl_apply[3]),
    .ctl_delay   (ctl_delay[3]),
    .ctl_phase   (ctl_phase[3]),
    .ctl_start   (ctl_start[3]),
    .ctl_window  (ctl_window[3]),
    .ctl_read    (ctl_read[3]),
    .ctl_res_word (res_word),
    .rd_ready    (rd_ready[3]),
    .rd_data     (rd_data[3]),
    .rd_valid    (rd_valid[3]),
    .rd_last     (rd_last[3]),
    .res_ready   (res_ready[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (8'd0),
    .scan_out    (channel_scan_out[3])
  );

endmodule
