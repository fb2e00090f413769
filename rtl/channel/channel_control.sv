// Channel configuration, lock and status

module channel_control (
  input  logic        clk_core,
  input  logic        clk_gated,
  input  logic        rst_n,

  // configuration ports
  input  logic        cfg_enable,
  input  logic        cfg_format,
  input  logic [15:0] cfg_lead,
  input  logic [7:0]  cfg_unlock_limit,
  input  logic        cfg_clear,

  // video domain
  input  logic        video_reset,
  input  logic        flush_ack,
  input  logic        field_toggle,
  input  logic        underrun_toggle,
  output logic        lock_event,
  output logic        flush_request,
  output logic [15:0] lead_locked,
  output logic        format_locked,

  // write side
  input  logic        lock_candidate,
  input  logic        segment_start,
  input  logic        segment_in_window,
  input  logic        window_drop,
  input  logic        queue_empty,
  output logic        enable,
  output logic        format_720p,
  output logic        locked,
  output logic        lock_now,

  // read side
  input  logic        concealed,
  input  logic        clear_busy,
  output logic        full_clear_start,
  output logic        field_start,
  output logic        fifo_write_clear,
  output logic        read_enable,
  output logic        busy,

  // status ports
  output logic        stat_ready,
  output logic        stat_locked,
  output logic        stat_underrun,
  output logic [15:0] stat_window_drops,
  output logic [15:0] stat_concealed
);

  localparam logic [1:0] CLEAR_START = 2'd0;
  localparam logic [1:0] CLEAR_RUN = 2'd1;
  localparam logic [1:0] CLEAR_DONE = 2'd2;

  // Register the configuration ports
  // ENABLE, FORMAT and CLEAR are taken on the free-running clock, because the
  // aligner reads the format with the first beat and CLEAR lasts one cycle.
  // LEAD and UNLOCK_LIMIT are read only from a lock on, which always follows
  // an open gate edge.
  logic [15:0] lead;
  logic [7:0]  unlock_limit;
  logic        clear_counters;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      format_720p <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      enable <= cfg_enable;
      format_720p <= cfg_format;
      clear_counters <= cfg_clear;
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      lead <= '0;
      unlock_limit <= '0;
    end else begin
      lead <= cfg_lead;
      unlock_limit <= cfg_unlock_limit;
    end
  end

  // Synchronize the video domain toggles on the free-running clock, because a
  // video reset can move them while the root gate is closed
  logic ack_synced;
  logic field_synced;
  logic underrun_synced;
  logic field_seen;
  logic underrun_seen;

  sync_bit u_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (flush_ack),
    .q     (ack_synced)
  );

  sync_bit u_field_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (field_toggle),
    .q     (field_synced)
  );

  sync_bit u_underrun_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (underrun_toggle),
    .q     (underrun_synced)
  );

  // Delay both toggles one cycle behind their synchronizers. A video reset
  // clears the toggles and the running flag at once, but the two crossings
  // can resolve a cycle apart, so the reset must be seen before a toggle
  // change that it caused.
  logic field_delayed;
  logic underrun_delayed;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      field_delayed <= 1'b0;
      underrun_delayed <= 1'b0;
    end else begin
      field_delayed <= field_synced;
      underrun_delayed <= underrun_synced;
    end
  end

  logic underrun_event;

  assign field_start = locked & !video_reset & (field_delayed != field_seen);
  assign underrun_event = locked & !video_reset & (underrun_delayed != underrun_seen);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      field_seen <= 1'b0;
      underrun_seen <= 1'b0;
    end else begin
      field_seen <= field_delayed;
      underrun_seen <= underrun_delayed;
    end
  end

  // Count consecutive segments outside the window
  // The count stops at its maximum and is compared with at least the limit,
  // so that a limit lowered below a run in progress unlocks at the next
  // segment out of window.
  logic [7:0] outside_count;
  logic       limit_reached;

  assign limit_reached = locked & segment_start & !segment_in_window & (unlock_limit != 8'd0) &
                         ({1'b0, outside_count} + 9'd1 >= {1'b0, unlock_limit});

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      outside_count <= '0;
    end else if (!locked | (segment_start & segment_in_window)) begin
      outside_count <= '0;
    end else if (segment_start & (outside_count != 8'hFF)) begin
      outside_count <= outside_count + 8'd1;
    end
  end

  // Unlock, clear the coverage store and flush the video path
  logic [1:0] clear_state;
  logic       flush_needed;
  logic       flush_done;
  logic [2:0] settle;
  logic       drained;
  logic       unlock;
  logic       lock_ready;

  assign unlock = locked & (!enable | (format_720p != format_locked) | limit_reached | underrun_event | video_reset);
  assign flush_done = !flush_needed & (ack_synced == flush_request);
  assign lock_ready = !locked & !video_reset & (clear_state == CLEAR_DONE) & flush_done & (settle == 3'd0) & drained;
  assign lock_now = lock_ready & enable & lock_candidate;
  assign full_clear_start = (clear_state == CLEAR_START);
  // Clear the write side in the first cycle the video reset is seen, because
  // the read pointer seen from this domain falls to 0 in that same cycle
  assign fifo_write_clear = video_reset | (!locked & flush_done);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      clear_state <= CLEAR_START;
      flush_needed <= 1'b1;
      flush_request <= 1'b0;
      lock_event <= 1'b0;
      settle <= 3'd7;
      drained <= 1'b0;
      lead_locked <= '0;
      format_locked <= 1'b0;
    end else begin
      if (unlock) begin
        locked <= 1'b0;
        clear_state <= CLEAR_START;
        flush_needed <= 1'b1;
        settle <= 3'd7;
        drained <= 1'b0;
      end else if (lock_now) begin
        locked <= 1'b1;
        lead_locked <= lead;
        format_locked <= format_720p;
        lock_event <= !lock_event;
      end else begin
        case (clear_state)
          CLEAR_START: clear_state <= CLEAR_RUN;
          CLEAR_RUN: clear_state <= clear_busy ? CLEAR_RUN : CLEAR_DONE;
          default: clear_state <= CLEAR_DONE;
        endcase
        if (!locked & queue_empty) begin
          drained <= 1'b1;
        end
        if (flush_done & (settle != 3'd0)) begin
          settle <= settle - 3'd1;
        end
      end

      // Hold the handshake at rest while the video domain is in reset
      if (video_reset) begin
        flush_needed <= 1'b1;
        flush_request <= 1'b0;
        lock_event <= 1'b0;
        settle <= 3'd7;
      end else if (flush_needed & !unlock) begin
        flush_needed <= 1'b0;
        flush_request <= !flush_request;
      end
    end
  end

  // Keep the read gate open until the flush has settled
  assign read_enable = enable | locked | !flush_done | (settle != 3'd0);

  // Count drops and concealed words, clear winning over an increment
  logic stat_ready_q;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      stat_ready_q <= 1'b0;
      stat_underrun <= 1'b0;
      stat_window_drops <= '0;
      stat_concealed <= '0;
    end else begin
      if (clear_state == CLEAR_DONE) begin
        stat_ready_q <= 1'b1;
      end
      if (clear_counters) begin
        stat_underrun <= 1'b0;
        stat_window_drops <= '0;
        stat_concealed <= '0;
      end else begin
        if (underrun_event) begin
          stat_underrun <= 1'b1;
        end
        if (window_drop & (stat_window_drops != 16'hFFFF)) begin
          stat_window_drops <= stat_window_drops + 16'd1;
        end
        if (concealed & (stat_concealed != 16'hFFFF)) begin
          stat_concealed <= stat_concealed + 16'd1;
        end
      end
    end
  end

  assign stat_ready = stat_ready_q;
  assign stat_locked = locked;

  // Report any state that still moves for the root gate
  assign busy = read_enable | (clear_state != CLEAR_DONE) | !drained | !stat_ready_q;

endmodule
