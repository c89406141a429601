module top_linkout (
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  input  logic        fifo_rst_n,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic [1:0]  read_enable,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data_0,
  input  logic [31:0] read_data_1,
  input  logic [9:0]  write_gray,
  input  logic        clear_request,
  output logic [9:0]  read_gray,
  output logic        clear_ack,
  output logic        clear_wanted
);

  localparam int PREFETCH_DEPTH = 6;
  localparam logic [10:0] LAST_FRAME_WORD = 11'd1027;

  logic [9:0] write_gray_sync;
  logic [9:0] write_pointer_seen;
  logic       clear_request_sync;
  logic [9:0] read_pointer;
  logic       reset_pending;

  logic [1:0]  fetch_valid;
  logic [1:0]  fetch_bank;
  logic [31:0] capture_0;
  logic [31:0] capture_1;

  logic [PREFETCH_DEPTH-1:0][31:0] queue_data;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] reserved;
  logic [10:0] frame_count;
  logic        padding;

  logic       clear_start;
  logic       reading_allowed;
  logic [9:0] available;
  logic       issue;
  logic       load;
  logic       pop;
  logic       frame_end;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(PREFETCH_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // clear handshake, read side
  sync_2ff #(.WIDTH(10)) u_sync_write_gray (
    .clk      (lnk_clk),
    .rst_n    (fifo_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  sync_2ff u_sync_clear_request (
    .clk      (lnk_clk),
    .rst_n    (fifo_rst_n),
    .async_in (clear_request),
    .sync_out (clear_request_sync)
  );

  // a link reset only marks the FIFO for clearing and asks the write side
  // to run the handshake. This side answers a request by zeroing its own
  // pointer at once, because the write side stops reading it before it
  // raises the request.
  always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      reset_pending <= 1'b1;
    end else if (clear_start) begin
      reset_pending <= 1'b0;
    end
  end

  assign clear_start     = !clear_ack && clear_request_sync;
  assign reading_allowed = !clear_ack && !clear_request_sync && !reset_pending;

  always_ff @(posedge lnk_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      clear_ack          <= 1'b0;
      clear_wanted       <= 1'b0;
      read_pointer       <= 10'd0;
      read_gray          <= 10'd0;
      write_pointer_seen <= 10'd0;
    end else begin
      write_pointer_seen <= gray_to_binary(write_gray_sync);
      read_gray          <= read_pointer ^ (read_pointer >> 1);
      clear_wanted       <= reset_pending && !clear_ack && !clear_start;

      if (clear_start) begin
        clear_ack    <= 1'b1;
        read_pointer <= 10'd0;
        read_gray    <= 10'd0;
      end else if (clear_ack) begin
        if (!clear_request_sync && write_gray_sync == 10'd0) begin
          clear_ack <= 1'b0;
        end
      end else if (issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  // prefetch, one slot reserved per read in flight
  assign available = write_pointer_seen - read_pointer;
  assign issue     = reading_allowed && (available != 10'd0) && (reserved != 3'(PREFETCH_DEPTH));

  always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      read_enable <= 2'b00;
      read_addr   <= 8'd0;
      fetch_valid <= 2'b00;
      fetch_bank  <= 2'b00;
    end else begin
      read_enable <= {issue && read_pointer[8], issue && !read_pointer[8]};
      read_addr   <= read_pointer[7:0];
      fetch_valid <= {fetch_valid[0], read_enable != 2'b00};
      fetch_bank  <= {fetch_bank[0], read_enable[1]};
      if (clear_start) begin
        read_enable <= 2'b00;
        fetch_valid <= 2'b00;
      end
    end
  end

  // SRAM outputs go straight into these registers
  always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      capture_0 <= 32'd0;
      capture_1 <= 32'd0;
    end else begin
      capture_0 <= read_data_0;
      capture_1 <= read_data_1;
    end
  end

  // stream output
  assign load      = !m_axis_tvalid || m_axis_tready;
  assign pop       = load && !padding && !clear_start && (queue_count != 3'd0);
  assign frame_end = (frame_count == LAST_FRAME_WORD);

  always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      queue_data  <= '0;
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 3'd0;
      reserved    <= 3'd0;
    end else if (clear_start) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 3'd0;
      reserved    <= 3'd0;
    end else begin
      if (fetch_valid[1]) begin
        queue_data[queue_tail] <= fetch_bank[1] ? capture_1 : capture_0;
        queue_tail             <= next_slot(queue_tail);
      end
      if (pop) begin
        queue_head <= next_slot(queue_head);
      end
      queue_count <= queue_count + {2'd0, fetch_valid[1]} - {2'd0, pop};
      reserved    <= reserved + {2'd0, issue} - {2'd0, pop};
    end
  end

  // an open frame is completed with zero words when the sample side clears
  // the FIFO, so the receiver never sees a short frame.
  always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      m_axis_tdata  <= 32'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      frame_count   <= 11'd0;
      padding       <= 1'b0;
    end else begin
      if (load) begin
        if (padding || pop) begin
          m_axis_tdata  <= padding ? 32'd0 : queue_data[queue_head];
          m_axis_tvalid <= 1'b1;
          m_axis_tlast  <= frame_end;
          frame_count   <= frame_end ? 11'd0 : frame_count + 11'd1;
        end else begin
          m_axis_tvalid <= 1'b0;
        end
      end

      if (clear_start) begin
        padding <= (frame_count != 11'd0);
      end else if (load && padding && frame_end) begin
        padding <= 1'b0;
      end
    end
  end

endmodule
