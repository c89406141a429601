`timescale 1ns/10ps

module reset_xcheck_tb;

  // clock periods and the minimum reset lengths of the Interface specification, section Resets
  localparam real SMP_W_PERIOD = 8.68;
  localparam real SMP_N_PERIOD = 17.36;
  localparam real LNK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RST_SMP_LENGTH = 70.0;
  localparam real RST_LNK_LENGTH = 40.0;
  localparam real RST_APB_LENGTH = 80.0;

  localparam real RESET_START = 60.0;
  localparam real SETTLE = 1.0;
  localparam real RUN_AFTER = 400.0;

  integer seed;
  reg [8*16-1:0] skipped;
  integer failures;
  integer unknown_seen [0:15];
  reg checking;
  reg finished;

  initial begin
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    skipped = "";
    if ($value$plusargs("skip_reset=%s", skipped))
      $display("note: %0s is never asserted in this run", skipped);
    failures = 0;
    checking = 1'b0;
    finished = 1'b0;
  end

  task fail;
    input [8*200-1:0] message;
    begin
      failures = failures + 1;
      if (failures <= 40)
        $display("FAIL at %0.2f ns: %0s", $realtime, message);
    end
  endtask

  function known;
    input [63:0] value;
    input integer width;
    integer bit_index;
    begin
      known = 1'b1;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          known = 1'b0;
    end
  endfunction

  function integer unknown;
    input [63:0] value;
    input integer width;
    unknown = known(value, width) ? 0 : 1;
  endfunction

  // a signal is reported once when it is first seen unknown
  task expect_known;
    input integer slot;
    input [8*24-1:0] name;
    input [63:0] value;
    input integer width;
    begin
      if (!known(value, width) && !unknown_seen[slot]) begin
        unknown_seen[slot] = 1;
        fail({name, " is unknown"});
      end
    end
  endtask

  task expect_low;
    input [8*24-1:0] name;
    input [63:0] value;
    input integer width;
    begin
      if (value[31:0] !== 32'd0 || (width > 32 && value[63:32] !== 32'd0))
        fail({name, " is not low during its reset"});
    end
  endtask

  function [8*3-1:0] hex3;
    input [11:0] value;
    hex3 = {digit(value[11:8]), digit(value[7:4]), digit(value[3:0])};
  endfunction

  function [8*8-1:0] hex8;
    input [31:0] value;
    hex8 = {hex3(value[31:20]), hex3(value[19:8]), digit(value[7:4]), digit(value[3:0])};
  endfunction

  function [7:0] digit;
    input [3:0] value;
    digit = ^value === 1'bx ? "x" : (value < 10 ? "0" + value : "a" + value - 10);
  endfunction

`ifdef CHANNEL_LEVEL

  reg smp_clk = 1'b0;
  reg clock_running = 1'b1;
  reg smp_rst_n = 1'b1;
  reg [4:0] ctl_res_word = 5'd0;
  wire [31:0] rd_data;
  wire rd_valid;
  wire rd_last;
  wire res_ready;
  wire res_valid;
  wire [31:0] res_data;
  wire [7:0] scan_out;

  dpdcap_channel dut (
    .cnv_tx       (32'd0),
    .cnv_obs      (32'd0),
    .cnv_valid    (1'b0),
    .smp_clk      (smp_clk),
    .smp_rst_n    (smp_rst_n),
    .ctl_apply    (1'b0),
    .ctl_delay    (5'd0),
    .ctl_phase    (4'd0),
    .ctl_start    (1'b0),
    .ctl_window   (4'd0),
    .ctl_read     (1'b0),
    .ctl_res_word (ctl_res_word),
    .rd_ready     (1'b1),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .res_ready    (res_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  always begin
    #(SMP_W_PERIOD / 2);
    if (clock_running)
      smp_clk = !smp_clk;
  end

  // The top stops the sample clock for the length of its reset and releases the channel's reset on
  // the second edge after the clock restarts, so the channel sees only two edges in reset.
  integer word;
  integer edges;
  initial begin
    for (word = 0; word < 16; word = word + 1)
      unknown_seen[word] = 0;
    #(RESET_START - SETTLE);
    $display("note: before reset %0d of 4 control outputs are unknown",
             unknown(rd_valid, 1) + unknown(rd_last, 1) + unknown(res_ready, 1) + unknown(res_valid, 1));
    #(SETTLE);
    if (skipped != "smp_rst_n")
      smp_rst_n = 1'b0;
    #(SETTLE);
    checking = 1'b1;
    @(negedge smp_clk);
    clock_running = 1'b0;
    #(RST_SMP_LENGTH);
    clock_running = 1'b1;
    for (edges = 0; edges < 2; edges = edges + 1)
      @(posedge smp_clk);
    #(0.5);
    smp_rst_n = 1'b1;
    repeat (8) @(posedge smp_clk);

    // the held results are cleared, so every result word reads 0
    for (word = 0; word < 34; word = word + 1) begin
      @(posedge smp_clk);
      #(0.5);
      ctl_res_word = word[4:0];
      if (word >= 2 && res_data !== 32'd0)
        fail({"result word ", hex3(word - 2), " reads ", hex8(res_data), " after reset"});
    end
    #(RUN_AFTER);
    finished = 1'b1;
  end

  always #(1.0) begin
    if (checking && !finished && !smp_rst_n) begin
      expect_low("res_ready", res_ready, 1);
      expect_low("rd_valid", rd_valid, 1);
    end
  end

  always #(1.0) begin
    if (checking && !finished) begin
      expect_known(0, "rd_valid", rd_valid, 1);
      expect_known(1, "rd_last", rd_last, 1);
      expect_known(2, "res_ready", res_ready, 1);
      expect_known(3, "res_valid", res_valid, 1);
    end
  end

  initial begin
    wait (finished);
    if (!known(rd_data, 32))
      $display("note: rd_data is unknown after reset (no reset value is specified)");
    if (!known(scan_out, 8))
      $display("note: scan_out is unknown in functional mode after reset");
    $display("RESET_XCHECK %0s (%0d failures)", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

`else

  reg smp_w = 1'b0;
  reg smp_n = 1'b0;
  reg lnk_clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_smp_n = 1'b1;
  reg rst_lnk_n = 1'b1;
  reg rst_apb_n = 1'b1;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire [7:0] scan_out;

  dpdcap_top dut (
    .cnv_tx_0      (32'd0),
    .cnv_obs_0     (32'd0),
    .cnv_valid_0   (1'b0),
    .cnv_tx_1      (32'd0),
    .cnv_obs_1     (32'd0),
    .cnv_valid_1   (1'b0),
    .cnv_tx_2      (32'd0),
    .cnv_obs_2     (32'd0),
    .cnv_valid_2   (1'b0),
    .cnv_tx_3      (32'd0),
    .cnv_obs_3     (32'd0),
    .cnv_valid_3   (1'b0),
    .cnv_frame     (1'b0),
    .smp_w         (smp_w),
    .smp_n         (smp_n),
    .rst_smp_n     (rst_smp_n),
    .lnk_clk       (lnk_clk),
    .rst_lnk_n     (rst_lnk_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .pclk          (pclk),
    .rst_apb_n     (rst_apb_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks start at random phases of their own periods. The phases are drawn just after time 0, once
  // the seed has been read.
  real smp_w_phase;
  real smp_n_phase;
  real lnk_phase;
  real pclk_phase;
  initial begin
    #(0.001);
    smp_w_phase = ($unsigned($random(seed)) % 1000) * SMP_W_PERIOD / 1000.0;
    smp_n_phase = ($unsigned($random(seed)) % 1000) * SMP_N_PERIOD / 1000.0;
    lnk_phase = ($unsigned($random(seed)) % 1000) * LNK_PERIOD / 1000.0;
    pclk_phase = ($unsigned($random(seed)) % 1000) * PCLK_PERIOD / 1000.0;
    $display("note: first rising edges of smp_w, smp_n, lnk_clk and pclk at %0.2f, %0.2f, %0.2f and %0.2f ns",
             smp_w_phase + SMP_W_PERIOD / 2, smp_n_phase + SMP_N_PERIOD / 2, lnk_phase + LNK_PERIOD / 2,
             pclk_phase + PCLK_PERIOD / 2);
  end

  initial begin
    #(0.002 + smp_w_phase);
    forever #(SMP_W_PERIOD / 2) smp_w = !smp_w;
  end

  initial begin
    #(0.002 + smp_n_phase);
    forever #(SMP_N_PERIOD / 2) smp_n = !smp_n;
  end

  initial begin
    #(0.002 + lnk_phase);
    forever #(LNK_PERIOD / 2) lnk_clk = !lnk_clk;
  end

  initial begin
    #(0.002 + pclk_phase);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // all three resets together, each for its minimum length
  initial begin
    #(RESET_START);
    if (skipped != "rst_smp_n")
      rst_smp_n = 1'b0;
    if (skipped != "rst_lnk_n")
      rst_lnk_n = 1'b0;
    if (skipped != "rst_apb_n")
      rst_apb_n = 1'b0;
  end

  initial begin
    #(RESET_START + RST_SMP_LENGTH);
    rst_smp_n = 1'b1;
  end

  initial begin
    #(RESET_START + RST_LNK_LENGTH);
    rst_lnk_n = 1'b1;
  end

  initial begin
    #(RESET_START + RST_APB_LENGTH);
    rst_apb_n = 1'b1;
  end

  // outputs that their reset holds low
  always #(1.0) begin
    if (checking && !finished) begin
      if (!rst_lnk_n && $realtime > RESET_START + SETTLE)
        expect_low("m_axis_tvalid", m_axis_tvalid, 1);
      if (!rst_apb_n && $realtime > RESET_START + SETTLE) begin
        expect_low("apb_pready", apb_pready, 1);
        expect_low("apb_pslverr", apb_pslverr, 1);
        expect_low("apb_prdata", apb_prdata, 32);
        expect_low("apb_irq", apb_irq, 1);
      end
    end
  end

  // control outputs, and apb_prdata, which is 0 outside a read
  always #(1.0) begin
    if (checking && !finished) begin
      expect_known(0, "m_axis_tvalid", m_axis_tvalid, 1);
      expect_known(1, "m_axis_tlast", m_axis_tlast, 1);
      expect_known(2, "apb_pready", apb_pready, 1);
      expect_known(3, "apb_pslverr", apb_pslverr, 1);
      expect_known(4, "apb_irq", apb_irq, 1);
      expect_known(5, "apb_prdata", apb_prdata, 32);
    end
  end

  reg [31:0] read_data;
  reg read_error;
  integer wait_cycles;

  task apb_read;
    input [11:0] address;
    begin
      @(posedge pclk);
      #(1.0);
      apb_psel = 1'b1;
      apb_paddr = address;
      @(posedge pclk);
      #(1.0);
      apb_penable = 1'b1;
      wait_cycles = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && wait_cycles < 16) begin
        wait_cycles = wait_cycles + 1;
        @(posedge pclk);
      end
      read_data = apb_prdata;
      read_error = apb_pslverr;
      if (apb_pready !== 1'b1)
        fail({"no apb_pready on a read"});
      #(1.0);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task expect_zero;
    input [11:0] address;
    begin
      apb_read(address);
      if (read_data !== 32'd0 || read_error !== 1'b0)
        fail({"register ", hex3(address), " reads ", hex8(read_data), " after reset, error ",
              read_error === 1'b1 ? "1" : read_error === 1'b0 ? "0" : "x"});
    end
  endtask

  integer correlators;
  integer channel;
  integer lag;
  integer slot;
  initial begin
    for (slot = 0; slot < 16; slot = slot + 1)
      unknown_seen[slot] = 0;
    #(RESET_START - SETTLE);
    $display("note: before reset %0d of 6 control outputs are unknown",
             unknown(m_axis_tvalid, 1) + unknown(m_axis_tlast, 1) + unknown(apb_pready, 1)
             + unknown(apb_pslverr, 1) + unknown(apb_irq, 1) + unknown(apb_prdata, 32));
    #(2 * SETTLE);
    checking = 1'b1;
    #(RST_APB_LENGTH + 200.0);

    // reset values of the register map
    apb_read(12'h000);
    correlators = read_data[7:0];
    if (!known(read_data, 32) || read_data[31:8] !== 24'h444350 || (correlators != 2 && correlators != 4
        && correlators != 8)) begin
      fail({"ID reads ", hex8(read_data)});
      correlators = 2;
    end
    expect_zero(12'h004);
    expect_zero(12'h008);
    expect_zero(12'h010);
    expect_zero(12'h014);
    expect_zero(12'h018);
    expect_zero(12'h01c);
    for (channel = 0; channel < 4; channel = channel + 1)
      expect_zero(12'h020 + 4 * channel);
    for (channel = 0; channel < 4; channel = channel + 1) begin
      expect_zero(12'h100 + 12'h080 * channel);
      expect_zero(12'h104 + 12'h080 * channel);
      expect_zero(12'h108 + 12'h080 * channel);
      for (lag = 0; lag < correlators; lag = lag + 1) begin
        expect_zero(12'h110 + 12'h080 * channel + 8 * lag);
        expect_zero(12'h114 + 12'h080 * channel + 8 * lag);
      end
    end
    #(RUN_AFTER);
    finished = 1'b1;
    if (!known(m_axis_tdata, 32))
      $display("note: m_axis_tdata is unknown after reset (no reset value is specified)");
    if (!known(scan_out, 8))
      $display("note: scan_out is unknown in functional mode after reset");
    $display("RESET_XCHECK %0s (%0d failures)", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

`endif

endmodule
