module top_framer (
  input  logic             smp_clk,
  input  logic             smp_rst_n,
  input  logic             fifo_rst_n,
  input  logic             set_push,
  input  logic [3:0]       set_window,
  input  logic [31:0]      set_strobes,
  input  logic [7:0]       set_drops,
  input  logic             applied_rate,
  input  logic [3:0][4:0]  applied_delay,
  input  logic [3:0][3:0]  applied_phase,
  input  logic             capture_done,
  input  logic [3:0][31:0] rd_data,
  input  logic [3:0]       rd_valid,
  input  logic [3:0]       rd_last,
  output logic [3:0]       rd_ready,
  output logic [3:0]       ctl_read,
  output logic             framer_empty,
  output logic [1:0]       write_enable,
  output logic [7:0]       write_addr,
  output logic [31:0]      write_data,
  output logic [9:0]       write_gray,
  output logic             clear_request,
  input  logic [9:0]       read_gray,
  input  logic             clear_ack,
  input  logic             clear_wanted
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [9:0] CREDIT_LIMIT = 10'd496;
  localparam logic [7:0] FRAME_MARKER = 8'hD5;
  localparam logic [15:0] FRAME_DATA_WORDS = 16'd1024;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_HEADER,
    FRAME_DATA
  } frame_state_t;

  typedef enum logic [1:0] {
    CLEAR_RUN,
    CLEAR_REQUEST,
    CLEAR_ZERO,
    CLEAR_RELEASE
  } clear_state_t;

  frame_state_t frame_state;
  clear_state_t clear_state;

  logic [3:0][31:0] data_seen;
  logic [3:0]       valid_seen;
  logic [3:0]       last_seen;

  logic [QUEUE_DEPTH-1:0][3:0]  queue_window;
  logic [QUEUE_DEPTH-1:0][31:0] queue_strobes;
  logic [QUEUE_DEPTH-1:0][7:0]  queue_drops;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [1:0] completions;
  logic [15:0] set_number;
  logic [1:0]  channel;
  logic [1:0]  header_word;
  logic        discard;

  logic [9:0] write_pointer;
  logic [9:0] read_gray_sync;
  logic [9:0] read_pointer_seen;
  logic       clear_ack_sync;
  logic       clear_wanted_sync;
  logic       reset_pending;

  logic        writing_allowed;
  logic        accepting;
  logic [9:0]  write_next;
  logic [9:0]  used;
  logic        full;
  logic        begin_set;
  logic        header_write;
  logic        data_write;
  logic        word_arrives;
  logic        channel_done;
  logic        set_done;
  logic [31:0] header_data;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // readout ports registered on arrival
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      data_seen  <= '0;
      valid_seen <= 4'd0;
      last_seen  <= 4'd0;
    end else begin
      data_seen  <= rd_data;
      valid_seen <= rd_valid;
      last_seen  <= rd_last;
    end
  end

  // clear handshake, write side
  sync_2ff #(.WIDTH(10)) u_sync_read_gray (
    .clk      (smp_clk),
    .rst_n    (fifo_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  sync_2ff u_sync_clear_ack (
    .clk      (smp_clk),
    .rst_n    (fifo_rst_n),
    .async_in (clear_ack),
    .sync_out (clear_ack_sync)
  );

  sync_2ff u_sync_clear_wanted (
    .clk      (smp_clk),
    .rst_n    (fifo_rst_n),
    .async_in (clear_wanted),
    .sync_out (clear_wanted_sync)
  );

  // a sample reset only marks the FIFO for clearing. The pointers and the
  // handshake states have the joint reset, which asserts only while both
  // domains are in reset, so one reset alone or two that overlap in part
  // never lose a handshake phase. The pointer is zeroed only after the read
  // side has acknowledged, and so stopped using it.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      reset_pending <= 1'b1;
    end else if (clear_state == CLEAR_REQUEST && clear_ack_sync) begin
      reset_pending <= 1'b0;
    end
  end

  assign writing_allowed = (clear_state == CLEAR_RUN) && !reset_pending;

  always_ff @(posedge smp_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      clear_state       <= CLEAR_RUN;
      clear_request     <= 1'b0;
      write_pointer     <= 10'd0;
      write_gray        <= 10'd0;
      read_pointer_seen <= 10'd0;
    end else begin
      read_pointer_seen <= gray_to_binary(read_gray_sync);
      write_gray        <= write_pointer ^ (write_pointer >> 1);
      if (write_enable != 2'b00) begin
        write_pointer <= write_pointer + 10'd1;
      end

      case (clear_state)
        CLEAR_RUN: begin
          if (reset_pending || clear_wanted_sync) begin
            clear_request <= 1'b1;
            clear_state   <= CLEAR_REQUEST;
          end
        end

        CLEAR_REQUEST: begin
          if (clear_ack_sync) begin
            write_pointer <= 10'd0;
            write_gray    <= 10'd0;
            clear_state   <= CLEAR_ZERO;
          end
        end

        CLEAR_ZERO: begin
          if (read_gray_sync == 10'd0) begin
            clear_request <= 1'b0;
            clear_state   <= CLEAR_RELEASE;
          end
        end

        CLEAR_RELEASE: begin
          if (!clear_ack_sync) begin
            clear_state <= CLEAR_RUN;
          end
        end

        default: begin
          clear_state <= CLEAR_RUN;
        end
      endcase
    end
  end

  // fill level, counting the write still held at the SRAM pins
  assign write_next = write_pointer + {9'd0, write_enable != 2'b00};
  assign used       = write_next - read_pointer_seen;
  assign full       = used[9];

  // frame sequence
  assign accepting    = writing_allowed && !discard;
  assign begin_set    = (frame_state == FRAME_IDLE) && (queue_count != 3'd0) && (completions != 2'd0) && writing_allowed;
  assign header_write = (frame_state == FRAME_HEADER) && accepting && !full;
  assign word_arrives = (frame_state == FRAME_DATA) && valid_seen[channel];
  assign data_write   = word_arrives && accepting;
  assign channel_done = word_arrives && last_seen[channel];
  assign set_done     = channel_done && (channel == 2'd3);

  always_comb begin
    case (header_word)
      2'd0: header_data = {FRAME_MARKER, channel, 2'b00, queue_window[queue_head], set_number};
      2'd1: header_data = {FRAME_DATA_WORDS, 3'b000, applied_rate, applied_phase[channel], 3'b000, applied_delay[channel]};
      2'd2: header_data = queue_strobes[queue_head];
      default: header_data = {24'd0, queue_drops[queue_head]};
    endcase
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      frame_state <= FRAME_IDLE;
      channel     <= 2'd0;
      header_word <= 2'd0;
      discard     <= 1'b0;
      set_number  <= 16'd0;
      ctl_read    <= 4'd0;
    end else begin
      ctl_read <= 4'd0;

      // a link reset during a set discards the rest of it
      if (frame_state != FRAME_IDLE && !writing_allowed) begin
        discard <= 1'b1;
      end

      case (frame_state)
        FRAME_IDLE: begin
          if (begin_set) begin
            channel     <= 2'd0;
            header_word <= 2'd0;
            frame_state <= FRAME_HEADER;
          end
        end

        FRAME_HEADER: begin
          if (!accepting) begin
            ctl_read[channel] <= 1'b1;
            frame_state       <= FRAME_DATA;
          end else if (header_write) begin
            header_word <= header_word + 2'd1;
            if (header_word == 2'd3) begin
              ctl_read[channel] <= 1'b1;
              frame_state       <= FRAME_DATA;
            end
          end
        end

        FRAME_DATA: begin
          if (set_done) begin
            discard     <= 1'b0;
            set_number  <= set_number + 16'd1;
            frame_state <= FRAME_IDLE;
          end else if (channel_done) begin
            channel     <= channel + 2'd1;
            header_word <= 2'd0;
            if (discard || !writing_allowed) begin
              ctl_read[channel + 2'd1] <= 1'b1;
            end else begin
              frame_state <= FRAME_HEADER;
            end
          end
        end

        default: begin
          frame_state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // set records, pushed at edge 2 of the start
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      queue_window  <= '0;
      queue_strobes <= '0;
      queue_drops   <= '0;
      queue_head    <= 2'd0;
      queue_tail    <= 2'd0;
      queue_count   <= 3'd0;
      completions   <= 2'd0;
    end else begin
      if (set_push) begin
        queue_window[queue_tail]  <= set_window;
        queue_strobes[queue_tail] <= set_strobes;
        queue_drops[queue_tail]   <= set_drops;
        queue_tail                <= queue_tail + 2'd1;
      end

      if (set_done) begin
        queue_head <= queue_head + 2'd1;
      end

      queue_count <= queue_count + {2'd0, set_push} - {2'd0, set_done};

      // channel 0 results mark a finished capture, so the first header
      // waits for them and the stream does not stall inside a set
      if (capture_done && !begin_set && completions != 2'd3) begin
        completions <= completions + 2'd1;
      end else if (begin_set && !capture_done) begin
        completions <= completions - 2'd1;
      end
    end
  end

  assign framer_empty = (frame_state == FRAME_IDLE) && (queue_count == 3'd0);

  // FIFO write port registers at the SRAM pins
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_enable <= 2'b00;
      write_addr   <= 8'd0;
      write_data   <= 32'd0;
      rd_ready     <= 4'd0;
    end else begin
      write_enable <= 2'b00;
      if (header_write || data_write) begin
        write_enable[write_next[8]] <= 1'b1;
        write_addr                  <= write_next[7:0];
        write_data                  <= header_write ? header_data : data_seen[channel];
      end
      rd_ready <= {4{discard || (writing_allowed && used < CREDIT_LIMIT)}};
    end
  end

endmodule
