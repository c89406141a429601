`timescale 1ns/10ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 65536;
  localparam int MARKER_BITS = 16;
  localparam logic [MARKER_BITS-1:0] MARKER = 16'hF09B;
  localparam int TAIL_BITS = 64;
  localparam real PERIOD = 40.0;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef CHANNEL_LEVEL
  dpdcap_channel dut (
    .cnv_tx       (32'd0),
    .cnv_obs      (32'd0),
    .cnv_valid    (1'b0),
    .smp_clk      (scan_clk),
    .smp_rst_n    (1'b1),
    .ctl_apply    (1'b0),
    .ctl_delay    (5'd0),
    .ctl_phase    (4'd0),
    .ctl_start    (1'b0),
    .ctl_window   (4'd0),
    .ctl_read     (1'b0),
    .ctl_res_word (5'd0),
    .rd_ready     (1'b0),
    .rd_data      (),
    .rd_valid     (),
    .rd_last      (),
    .res_ready    (),
    .res_valid    (),
    .res_data     (),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  // functional clocks stay low and the resets inactive, as on a tester in shift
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
    .smp_w         (1'b0),
    .smp_n         (1'b0),
    .rst_smp_n     (1'b1),
    .lnk_clk       (1'b0),
    .rst_lnk_n     (1'b1),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .pclk          (1'b0),
    .rst_apb_n     (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .apb_irq       (),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  logic [CHAINS-1:0] pattern [MAX_BITS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];
  logic first_value [CHAINS];
  int marker_seen [CHAINS];
  logic [MARKER_BITS-1:0] history [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int longest;
  int pattern_bits;
  int cycles;
  int value;
  int failed;
  logic expected;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("SCAN_FLUSH FAIL: no +length%0d given", k);
        $finish;
      end
      length[k] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", k), value));
      inverted[k] = value != 0;
      if (length[k] > longest)
        longest = length[k];
    end
    pattern_bits = longest + MARKER_BITS + TAIL_BITS;
    cycles = longest + pattern_bits;
    if (cycles > MAX_BITS) begin
      $display("SCAN_FLUSH FAIL: chains of %0d flops need more than %0d pattern bits", longest, MAX_BITS);
      $finish;
    end

    // marker, then a different maximal-length sequence in every chain
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1D872B41 * (k + 1);
      compared[k] = 0;
      mismatches[k] = 0;
      unknowns[k] = 0;
      first_error[k] = -1;
      marker_seen[k] = -1;
      history[k] = 'x;
    end
    for (int bit_index = 0; bit_index < cycles; bit_index++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (bit_index < MARKER_BITS)
          pattern[bit_index][k] = MARKER[MARKER_BITS - 1 - bit_index];
        else begin
          pattern[bit_index][k] = lfsr[k][0];
          lfsr[k] = {1'b0, lfsr[k][31:1]} ^ (lfsr[k][0] ? 32'h80200003 : 32'h0);
        end
      end
    end

    // the clock rises at 20 ns into each cycle, so scan_in is driven and scan_out read while it is low
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 8);
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = cycle < pattern_bits ? pattern[cycle][k] : 1'b0;
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        history[k] = {history[k][MARKER_BITS-2:0], scan_out[k] ^ inverted[k]};
        if (marker_seen[k] < 0 && history[k] === MARKER)
          marker_seen[k] = cycle - MARKER_BITS + 1;
        if (cycle >= length[k] && cycle - length[k] < pattern_bits) begin
          expected = pattern[cycle - length[k]][k] ^ inverted[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1)
              unknowns[k]++;
            else
              mismatches[k]++;
            if (first_error[k] < 0) begin
              first_error[k] = cycle - length[k];
              first_value[k] = scan_out[k];
            end
          end
        end
      end
      #(PERIOD / 8);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && unknowns[k] == 0 && compared[k] == pattern_bits)
        $display("chain %0d: %0d bits back after %0d cycles, as traced", k, compared[k], length[k]);
      else begin
        failed++;
        $display("chain %0d: expected after %0d cycles, %0d of %0d bits wrong and %0d unknown, first at bit %0d (%b)",
                 k, length[k], mismatches[k], compared[k], unknowns[k], first_error[k], first_value[k]);
        if (marker_seen[k] < 0)
          $display("chain %0d: marker never seen", k);
        else
          $display("chain %0d: marker seen after %0d cycles", k, marker_seen[k]);
      end
    end
    $display("SCAN_FLUSH %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
