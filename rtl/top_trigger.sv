module top_trigger #(
  parameter int NUM_CORRELATORS = 4
) (
  input  logic            smp_clk,
  input  logic            smp_rst_n,
  input  logic            cnv_frame,
  input  logic [3:0]      res_ready,
  input  logic            apply_request,
  output logic            apply_ack,
  input  logic            hold_rate,
  input  logic [1:0]      hold_trigger_mode,
  input  logic [7:0]      hold_divider,
  input  logic [3:0]      hold_window,
  input  logic [3:0][4:0] hold_delay,
  input  logic [3:0][3:0] hold_phase,
  input  logic            running_wide,
  input  logic            running_narrow,
  input  logic            framer_empty,
  output logic            applied_rate,
  output logic [3:0][4:0] applied_delay,
  output logic [3:0][3:0] applied_phase,
  output logic            set_push,
  output logic [3:0]      set_window,
  output logic [31:0]     set_strobes,
  output logic [7:0]      set_drops,
  output logic            drop_event,
  output logic [7:0]      drop_gray,
  output logic [3:0]      ctl_start,
  output logic [3:0][3:0] ctl_window,
  output logic [3:0]      ctl_apply,
  output logic [3:0][4:0] ctl_delay,
  output logic [3:0][3:0] ctl_phase
);

  localparam int WINDOWS = 32 / NUM_CORRELATORS;
  localparam logic [3:0] LAST_WINDOW = 4'(WINDOWS - 1);
  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_SINGLE = 2'd1;
  localparam logic [1:0] MODE_CONTINUOUS = 2'd2;
  localparam logic [3:0] GUARD_CYCLES = 4'd8;
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  typedef enum logic [2:0] {
    APPLY_IDLE,
    APPLY_DRAIN,
    APPLY_SWITCH,
    APPLY_SETTLE,
    APPLY_DONE
  } apply_state_t;

  apply_state_t apply_state;

  logic        frame_port;
  logic        frame_last;
  logic [3:0]  res_ready_seen;
  logic [7:0]  divide_count;
  logic [31:0] strobe_total;
  logic [7:0]  drop_count;
  logic [3:0]  guard_count;
  logic        single_used;
  logic [3:0]  next_window;
  logic [1:0]  applied_mode;
  logic [7:0]  applied_divider;
  logic [3:0]  settle_count;
  logic        apply_pulse;
  logic        start_broadcast;
  logic [3:0]  window_broadcast;
  logic        apply_broadcast;

  logic        strobe;
  logic        counted;
  logic        armed;
  logic        apply_pending;
  logic        startable;
  logic        start_now;
  logic        drop_now;
  logic        accept;
  logic        switch_done;
  logic [31:0] strobe_total_next;

  // strobe and arming decision
  assign strobe            = frame_port && !frame_last;
  assign counted           = strobe && (divide_count == applied_divider);
  assign armed             = (applied_mode == MODE_CONTINUOUS) || ((applied_mode == MODE_SINGLE) && !single_used);
  assign apply_pending     = apply_request || (apply_state != APPLY_IDLE);
  assign startable         = armed && (&res_ready_seen) && !apply_pending && (guard_count == 4'd0);
  assign start_now         = counted && startable;
  assign drop_now          = counted && (applied_mode != MODE_OFF) && !startable;
  assign strobe_total_next = strobe_total + {31'd0, strobe};

  // apply acceptance waits for every started set to leave the framer
  assign accept      = (apply_state == APPLY_DRAIN) && framer_empty && !set_push;
  assign switch_done = applied_rate ? running_narrow : running_wide;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      frame_port     <= 1'b0;
      frame_last     <= 1'b0;
      res_ready_seen <= 4'd0;
    end else begin
      frame_port     <= cnv_frame;
      frame_last     <= frame_port;
      res_ready_seen <= res_ready;
    end
  end

  // counters
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      divide_count <= 8'd0;
      strobe_total <= 32'd0;
      drop_count   <= 8'd0;
      drop_gray    <= 8'd0;
      drop_event   <= 1'b0;
      guard_count  <= 4'd0;
      single_used  <= 1'b0;
      next_window  <= 4'd0;
    end else begin
      strobe_total <= strobe_total_next;
      drop_count   <= drop_count + {7'd0, drop_now};
      drop_gray    <= drop_count ^ (drop_count >> 1);
      drop_event   <= drop_now;

      if (accept) begin
        divide_count <= 8'd0;
      end else if (strobe) begin
        divide_count <= counted ? 8'd0 : divide_count + 8'd1;
      end

      if (start_now) begin
        guard_count <= GUARD_CYCLES;
      end else if (guard_count != 4'd0) begin
        guard_count <= guard_count - 4'd1;
      end

      if (accept) begin
        single_used <= 1'b0;
      end else if (start_now) begin
        single_used <= 1'b1;
      end

      if (accept) begin
        next_window <= hold_window;
      end else if (start_now) begin
        next_window <= (next_window == LAST_WINDOW) ? 4'd0 : next_window + 4'd1;
      end
    end
  end

  // set record for the framer, taken at edge 1
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      set_push    <= 1'b0;
      set_window  <= 4'd0;
      set_strobes <= 32'd0;
      set_drops   <= 8'd0;
    end else begin
      set_push <= start_now;
      if (start_now) begin
        set_window  <= next_window;
        set_strobes <= strobe_total_next;
        set_drops   <= drop_count;
      end
    end
  end

  // apply sequence
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      apply_state     <= APPLY_IDLE;
      apply_ack       <= 1'b0;
      apply_pulse     <= 1'b0;
      settle_count    <= 4'd0;
      applied_rate    <= 1'b0;
      applied_mode    <= MODE_OFF;
      applied_divider <= 8'd0;
      applied_delay   <= '0;
      applied_phase   <= '0;
    end else begin
      apply_pulse <= 1'b0;

      case (apply_state)
        APPLY_IDLE: begin
          if (apply_request) begin
            apply_state <= APPLY_DRAIN;
          end
        end

        APPLY_DRAIN: begin
          if (accept) begin
            applied_rate    <= hold_rate;
            applied_mode    <= hold_trigger_mode;
            applied_divider <= hold_divider;
            applied_delay   <= hold_delay;
            applied_phase   <= hold_phase;
            apply_state     <= APPLY_SWITCH;
          end
        end

        APPLY_SWITCH: begin
          if (switch_done) begin
            apply_pulse  <= 1'b1;
            settle_count <= SETTLE_CYCLES;
            apply_state  <= APPLY_SETTLE;
          end
        end

        // the channels drop res_ready a few cycles after ctl_apply reaches
        // them. Starts stay blocked until the registered copy has followed.
        APPLY_SETTLE: begin
          settle_count <= settle_count - 4'd1;
          if (settle_count == 4'd1) begin
            apply_ack   <= 1'b1;
            apply_state <= APPLY_DONE;
          end
        end

        APPLY_DONE: begin
          if (!apply_request) begin
            apply_ack   <= 1'b0;
            apply_state <= APPLY_IDLE;
          end
        end

        default: begin
          apply_state <= APPLY_IDLE;
        end
      endcase
    end
  end

  // broadcast, edge 2 in the top and edge 3 beside the channels
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      start_broadcast  <= 1'b0;
      window_broadcast <= 4'd0;
      apply_broadcast  <= 1'b0;
      ctl_start        <= 4'd0;
      ctl_window       <= '0;
      ctl_apply        <= 4'd0;
    end else begin
      start_broadcast  <= set_push;
      window_broadcast <= set_window;
      apply_broadcast  <= apply_pulse;
      for (int k = 0; k < 4; k++) begin
        ctl_start[k]  <= start_broadcast;
        ctl_window[k] <= window_broadcast;
        ctl_apply[k]  <= apply_broadcast;
      end
    end
  end

  assign ctl_delay = applied_delay;
  assign ctl_phase = applied_phase;

endmodule
