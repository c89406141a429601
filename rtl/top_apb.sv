module top_apb #(
  parameter int NUM_CORRELATORS = 4
) (
  input  logic                                apb_clk,
  input  logic                                apb_rst_n,
  input  logic                                apb_joint_rst_n,
  input  logic                                smp_clk,
  input  logic                                smp_rst_n,
  input  logic                                scan_en,
  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  input  logic [11:0]                         apb_paddr,
  input  logic [31:0]                         apb_pwdata,
  output logic [31:0]                         apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,
  output logic                                apb_irq,
  output logic                                apply_request,
  input  logic                                apply_ack,
  output logic                                hold_rate,
  output logic [1:0]                          hold_trigger_mode,
  output logic [7:0]                          hold_divider,
  output logic [3:0]                          hold_window,
  output logic [3:0][4:0]                     hold_delay,
  output logic [3:0][3:0]                     hold_phase,
  input  logic                                applied_rate,
  input  logic [7:0]                          drop_gray,
  input  logic                                drop_event,
  input  logic [3:0]                          res_valid,
  input  logic [3:0][31:0]                    res_data,
  output logic [4:0]                          res_word,
  output logic                                capture_done
);

  localparam int WINDOWS = 32 / NUM_CORRELATORS;
  localparam int RESULT_WORDS = 4 + 2 * NUM_CORRELATORS;
  localparam logic [23:0] ID_MARKER = 24'h444350;
  localparam logic [7:0] ID_CORRELATORS = 8'(NUM_CORRELATORS);

  // register indices in the control area
  localparam logic [2:0] INDEX_ID         = 3'd0;
  localparam logic [2:0] INDEX_CTRL       = 3'd1;
  localparam logic [2:0] INDEX_WINDOW     = 3'd2;
  localparam logic [2:0] INDEX_COMMAND    = 3'd3;
  localparam logic [2:0] INDEX_STATUS     = 3'd4;
  localparam logic [2:0] INDEX_IRQ_STATUS = 3'd5;
  localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd6;
  localparam logic [2:0] INDEX_DROP_COUNT = 3'd7;

  // interrupt bits
  localparam int IRQ_RESULTS         = 0;
  localparam int IRQ_APPLY_DONE      = 1;
  localparam int IRQ_DROP            = 2;
  localparam int IRQ_RESULTS_OVERRUN = 3;
  localparam int IRQ_APPLY_OVERRUN   = 4;

  // settings and status
  logic            ctrl_rate;
  logic [1:0]      ctrl_trigger_mode;
  logic [7:0]      ctrl_divider;
  logic [3:0]      window_setting;
  logic [3:0][4:0] align_delay;
  logic [3:0][3:0] align_phase;
  logic [4:0]      irq_status;
  logic [4:0]      irq_enable;
  logic            apply_request_apb;
  logic            release_request;

  logic       apply_ack_sync;
  logic       rate_sync;
  logic [7:0] drop_gray_sync;
  logic       hold_full_sync;
  logic       event_request_sync;
  logic       busy_last;
  logic       hold_full_last;
  logic       event_request_last;

  // sample side
  logic [3:0]  res_valid_seen;
  logic [3:0]  shown;
  logic        hold_full;
  logic        release_sync;
  logic        collecting;
  logic        collect_busy;
  logic [2:0]  word_valid;
  logic [2:0][4:0] word_index;
  logic [3:0][31:0] res_data_seen;
  logic [RESULT_WORDS-1:0] word_clk;
  logic        event_request;
  logic [1:0]  event_flags;
  logic [1:0]  event_pending;
  logic        event_ack_sync;

  logic [3:0][3:0]                    result_window;
  logic [3:0][24:0]                   result_sum_tx;
  logic [3:0][24:0]                   result_sum_obs;
  logic [3:0][41*NUM_CORRELATORS-1:0] result_corr;

  // decode
  logic        aligned;
  logic        control_area;
  logic        result_area;
  logic        align_area;
  logic [2:0]  register_index;
  logic [1:0]  align_index;
  logic [1:0]  result_channel;
  logic [6:0]  result_offset;
  logic [3:0]  corr_slot;
  logic        corr_mapped;
  logic [41*NUM_CORRELATORS-1:0] channel_corr;
  logic [40:0] corr_value;
  logic        mapped;
  logic        writable;
  logic        value_error;
  logic        transfer_error;
  logic [31:0] read_value;
  logic        respond;
  logic        write_commit;
  logic        apply_busy;
  logic        apply_write;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic [7:0]  drop_count_seen;

  logic        all_shown;
  logic        result_free;
  logic        result_load;
  logic        overrun_now;
  logic [1:0]  new_events;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // crossings into pclk
  sync_2ff u_sync_apply_ack (
    .clk      (apb_clk),
    .rst_n    (apb_joint_rst_n),
    .async_in (apply_ack),
    .sync_out (apply_ack_sync)
  );

  sync_2ff u_sync_rate (
    .clk      (apb_clk),
    .rst_n    (apb_joint_rst_n),
    .async_in (applied_rate),
    .sync_out (rate_sync)
  );

  sync_2ff #(.WIDTH(8)) u_sync_drop_gray (
    .clk      (apb_clk),
    .rst_n    (apb_joint_rst_n),
    .async_in (drop_gray),
    .sync_out (drop_gray_sync)
  );

  sync_2ff u_sync_hold_full (
    .clk      (apb_clk),
    .rst_n    (apb_joint_rst_n),
    .async_in (hold_full),
    .sync_out (hold_full_sync)
  );

  sync_2ff u_sync_event_request (
    .clk      (apb_clk),
    .rst_n    (apb_joint_rst_n),
    .async_in (event_request),
    .sync_out (event_request_sync)
  );

  always_ff @(posedge apb_clk or negedge apb_joint_rst_n) begin
    if (!apb_joint_rst_n) begin
      busy_last          <= 1'b0;
      hold_full_last     <= 1'b0;
      event_request_last <= 1'b0;
    end else begin
      busy_last          <= apply_busy;
      hold_full_last     <= hold_full_sync;
      event_request_last <= event_request_sync;
    end
  end

  assign drop_count_seen = gray_to_binary(drop_gray_sync);

  // address decode
  assign aligned        = apb_paddr[1:0] == 2'b00;
  assign control_area   = apb_paddr[11:6] == 6'd0;
  assign result_area    = (apb_paddr[11:10] == 2'b00) && (apb_paddr[9:8] == 2'b01 || apb_paddr[9:8] == 2'b10);
  assign align_area     = apb_paddr[5];
  assign register_index = apb_paddr[4:2];
  assign align_index    = apb_paddr[3:2];
  assign result_channel = {!apb_paddr[8], apb_paddr[7]};
  assign result_offset  = apb_paddr[6:0];
  assign corr_slot      = result_offset[6:3] - 4'd2;
  assign corr_mapped    = (result_offset[6:3] >= 4'd2) && ({1'b0, corr_slot} < 5'(NUM_CORRELATORS));

  assign channel_corr = result_corr[result_channel];

  always_comb begin
    corr_value = 41'd0;
    for (int j = 0; j < NUM_CORRELATORS; j++) begin
      if (corr_slot == 4'(j)) begin
        corr_value = channel_corr[41*j +: 41];
      end
    end
  end

  always_comb begin
    mapped      = 1'b0;
    writable    = 1'b0;
    value_error = 1'b0;
    read_value  = 32'd0;

    if (aligned && control_area) begin
      if (align_area) begin
        if (!apb_paddr[4]) begin
          mapped      = 1'b1;
          writable    = 1'b1;
          value_error = apb_pwdata[4:0] > 5'd16;
          read_value  = {20'd0, align_phase[align_index], 3'd0, align_delay[align_index]};
        end
      end else begin
        mapped = 1'b1;
        case (register_index)
          INDEX_ID: begin
            read_value = {ID_MARKER, ID_CORRELATORS};
          end
          INDEX_CTRL: begin
            writable    = 1'b1;
            value_error = apb_pwdata[2:1] == 2'd3;
            read_value  = {16'd0, ctrl_divider, 5'd0, ctrl_trigger_mode, rate_sync};
          end
          INDEX_WINDOW: begin
            writable    = 1'b1;
            value_error = {1'b0, apb_pwdata[3:0]} >= 5'(WINDOWS);
            read_value  = {28'd0, window_setting};
          end
          INDEX_COMMAND: begin
            writable = 1'b1;
          end
          INDEX_STATUS: begin
            read_value = {29'd0, hold_full_sync, rate_sync, apply_busy};
          end
          INDEX_IRQ_STATUS: begin
            writable   = 1'b1;
            read_value = {27'd0, irq_status};
          end
          INDEX_IRQ_ENABLE: begin
            writable   = 1'b1;
            read_value = {27'd0, irq_enable};
          end
          INDEX_DROP_COUNT: begin
            read_value = {24'd0, drop_count_seen};
          end
        endcase
      end
    end else if (aligned && result_area) begin
      case (result_offset)
        7'h00: begin
          mapped     = 1'b1;
          read_value = {28'd0, result_window[result_channel]};
        end
        7'h04: begin
          mapped     = 1'b1;
          read_value = {7'd0, result_sum_tx[result_channel]};
        end
        7'h08: begin
          mapped     = 1'b1;
          read_value = {7'd0, result_sum_obs[result_channel]};
        end
        default: begin
          mapped     = corr_mapped;
          read_value = result_offset[2] ? {23'd0, corr_value[40:32]} : corr_value[31:0];
        end
      endcase
    end
  end

  assign transfer_error = !mapped || (apb_pwrite && (!writable || value_error));

  // transfer, registered response with no wait state
  assign respond      = apb_psel && !(apb_penable && apb_pready);
  assign write_commit = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond && transfer_error;
      apb_prdata  <= (respond && !apb_pwrite && mapped) ? read_value : 32'd0;
    end
  end

  // settings
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_rate         <= 1'b0;
      ctrl_trigger_mode <= 2'd0;
      ctrl_divider      <= 8'd0;
      window_setting    <= 4'd0;
      align_delay       <= '0;
      align_phase       <= '0;
      irq_enable        <= 5'd0;
    end else if (write_commit && control_area) begin
      if (align_area) begin
        align_delay[align_index] <= apb_pwdata[4:0];
        align_phase[align_index] <= apb_pwdata[11:8];
      end else if (register_index == INDEX_CTRL) begin
        ctrl_rate         <= apb_pwdata[0];
        ctrl_trigger_mode <= apb_pwdata[2:1];
        ctrl_divider      <= apb_pwdata[15:8];
      end else if (register_index == INDEX_WINDOW) begin
        window_setting <= apb_pwdata[3:0];
      end else if (register_index == INDEX_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[4:0];
      end
    end
  end

  // apply request and holding registers
  assign apply_busy  = apply_request_apb || apply_ack_sync;
  assign apply_write = write_commit && control_area && !align_area && (register_index == INDEX_COMMAND) && apb_pwdata[0];

  // the request survives rst_apb_n and rst_smp_n alone, so a handshake in
  // progress always ends with the settings of its own apply.
  always_ff @(posedge apb_clk or negedge apb_joint_rst_n) begin
    if (!apb_joint_rst_n) begin
      apply_request_apb <= 1'b0;
    end else if (apply_write && !apply_busy) begin
      apply_request_apb <= 1'b1;
    end else if (apply_ack_sync) begin
      apply_request_apb <= 1'b0;
    end
  end

  // no reset: these change only at an accepted apply and are read by the
  // sample side only while the request is high.
  always_ff @(posedge apb_clk) begin
    if (apply_write && !apply_busy) begin
      hold_rate         <= ctrl_rate;
      hold_trigger_mode <= ctrl_trigger_mode;
      hold_divider      <= ctrl_divider;
      hold_window       <= window_setting;
      hold_delay        <= align_delay;
      hold_phase        <= align_phase;
    end
  end

  // interrupt status
  assign irq_set[IRQ_RESULTS]         = hold_full_sync && !hold_full_last;
  assign irq_set[IRQ_APPLY_DONE]      = busy_last && !apply_busy;
  assign irq_set[IRQ_DROP]            = event_request_sync && !event_request_last && event_flags[0];
  assign irq_set[IRQ_RESULTS_OVERRUN] = event_request_sync && !event_request_last && event_flags[1];
  assign irq_set[IRQ_APPLY_OVERRUN]   = apply_write && apply_busy;

  assign irq_clear = (write_commit && control_area && !align_area && register_index == INDEX_IRQ_STATUS) ? apb_pwdata[4:0] : 5'd0;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status      <= 5'd0;
      release_request <= 1'b0;
      apb_irq         <= 1'b0;
    end else begin
      irq_status[4:1] <= (irq_status[4:1] & ~irq_clear[4:1]) | irq_set[4:1];
      irq_status[0]   <= irq_set[0] || (irq_status[0] && hold_full_sync);
      apb_irq         <= |(irq_status & irq_enable);

      // results are released by writing 1 to their status bit
      if (irq_clear[IRQ_RESULTS] && hold_full_sync) begin
        release_request <= 1'b1;
      end else if (!hold_full_sync) begin
        release_request <= 1'b0;
      end
    end
  end

  // crossings into the sample domain
  sync_2ff u_sync_apply_request (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .async_in (apply_request_apb),
    .sync_out (apply_request)
  );

  sync_2ff u_sync_release (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .async_in (release_request),
    .sync_out (release_sync)
  );

  // resets to busy, so that after a sample reset no event is sent until
  // the APB side has finished the last one.
  sync_2ff #(.RESET_VALUE(1'b1)) u_sync_event_ack (
    .clk      (smp_clk),
    .rst_n    (smp_rst_n),
    .async_in (event_request_sync),
    .sync_out (event_ack_sync)
  );

  // result collection
  assign all_shown    = &(shown | res_valid_seen);
  assign collect_busy = collecting | (word_valid != 3'd0);
  assign result_free  = !hold_full && !release_sync && !collect_busy;
  assign result_load  = all_shown && result_free;
  assign overrun_now  = all_shown && !result_free;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      res_valid_seen <= 4'd0;
      shown          <= 4'd0;
      hold_full      <= 1'b0;
    end else begin
      res_valid_seen <= res_valid;
      shown          <= all_shown ? 4'd0 : (shown | res_valid_seen);
      if (word_valid[2] && (word_index[2] == 5'(RESULT_WORDS - 1))) begin
        hold_full <= 1'b1;
      end else if (release_sync) begin
        hold_full <= 1'b0;
      end
    end
  end

  assign capture_done = res_valid_seen[0];

  // The channels hold their results until their next window ends, which
  // is at least a capture after the last res_valid, so the words are read
  // one per cycle over the narrow result bus. A word selected here reaches
  // the holding registers three cycles later (channel boundary register,
  // channel output register, arrival register).
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      collecting    <= 1'b0;
      res_word      <= '0;
      word_valid    <= '0;
      word_index    <= '0;
      res_data_seen <= '0;
    end else begin
      if (result_load) begin
        collecting <= 1'b1;
        res_word   <= '0;
      end else if (collecting) begin
        if (res_word == 5'(RESULT_WORDS - 1)) begin
          collecting <= 1'b0;
        end
        res_word <= res_word + 5'd1;
      end
      word_valid    <= {word_valid[1:0], collecting};
      word_index    <= {word_index[1:0], res_word};
      res_data_seen <= res_data;
    end
  end

  for (genvar w = 0; w < RESULT_WORDS; w++) begin : g_word_gate
    clock_gate u_result_gate (
      .clk         (smp_clk),
      .enable      ((word_valid[2] && (word_index[2] == 5'(w))) || !smp_rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_result_channel
    always_ff @(posedge word_clk[0] or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        result_window[k] <= '0;
      end else begin
        result_window[k] <= res_data_seen[k][3:0];
      end
    end

    always_ff @(posedge word_clk[1] or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        result_sum_tx[k] <= '0;
      end else begin
        result_sum_tx[k] <= res_data_seen[k][24:0];
      end
    end

    always_ff @(posedge word_clk[2] or negedge smp_rst_n) begin
      if (!smp_rst_n) begin
        result_sum_obs[k] <= '0;
      end else begin
        result_sum_obs[k] <= res_data_seen[k][24:0];
      end
    end

    for (genvar j = 0; j < NUM_CORRELATORS; j++) begin : g_corr
      always_ff @(posedge word_clk[4+2*j] or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
          result_corr[k][41*j +: 32] <= '0;
        end else begin
          result_corr[k][41*j +: 32] <= res_data_seen[k];
        end
      end

      always_ff @(posedge word_clk[5+2*j] or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
          result_corr[k][41*j+32 +: 9] <= '0;
        end else begin
          result_corr[k][41*j+32 +: 9] <= res_data_seen[k][8:0];
        end
      end
    end
  end

  // drop and overrun events, held until the APB side has taken them
  assign new_events = {overrun_now, drop_event};

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      event_request <= 1'b0;
      event_flags   <= 2'd0;
      event_pending <= 2'd0;
    end else if (!event_request && !event_ack_sync && (event_pending | new_events) != 2'd0) begin
      event_request <= 1'b1;
      event_flags   <= event_pending | new_events;
      event_pending <= 2'd0;
    end else begin
      event_pending <= event_pending | new_events;
      if (event_request && event_ack_sync) begin
        event_request <= 1'b0;
      end
    end
  end

endmodule
