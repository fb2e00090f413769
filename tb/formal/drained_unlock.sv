// Drained flag after an unlock, formal wrapper

module drained_unlock (
  (* gclk *) input logic step_clock,
  input  logic         rst_n,
  input  logic         root_open,
  input  logic         cfg_enable,
  input  logic         cfg_format,
  input  logic [15:0]  cfg_lead,
  input  logic [7:0]   cfg_unlock_limit,
  input  logic         cfg_clear,
  input  logic         video_reset,
  input  logic         flush_ack,
  input  logic         field_toggle,
  input  logic         underrun_toggle,
  input  logic         aligner_busy,
  input  logic         entry_ready,
  input  logic         entry_in_window,
  input  logic [9:0]   entry_word,
  input  logic [1:0]   entry_slot,
  input  logic         entry_parity,
  input  logic [127:0] entry_data,
  input  logic [15:0]  entry_mask,
  input  logic         entry_complete,
  input  logic         entry_drop,
  input  logic         window_drop,
  input  logic         lock_candidate,
  input  logic         segment_start,
  input  logic         segment_in_window,
  input  logic [255:0] bank_read_data,
  input  logic         word_pop,
  input  logic         free_queue_empty,
  input  logic         free_clear_busy
);

  // Derive clk_core from the step clock
  logic clk_core = 1'b0;

  always_ff @(posedge step_clock)
    clk_core <= !clk_core;

  // Hold reset for the first steps
  logic [1:0] age = '0;

  always_ff @(posedge step_clock)
    if (age != 2'd3)
      age <= age + 2'd1;

  always_comb
    if (age != 2'd3)
      assume (!rst_n);

  // Change the inputs only at rising edges of clk_core, as the registers that drive them do
  logic         root_open_q;
  logic         cfg_enable_q;
  logic         cfg_format_q;
  logic [15:0]  cfg_lead_q;
  logic [7:0]   cfg_unlock_limit_q;
  logic         cfg_clear_q;
  logic         video_reset_q;
  logic         aligner_busy_q;
  logic         entry_ready_q;
  logic         entry_in_window_q;
  logic [9:0]   entry_word_q;
  logic [1:0]   entry_slot_q;
  logic         entry_parity_q;
  logic [127:0] entry_data_q;
  logic [15:0]  entry_mask_q;
  logic         entry_complete_q;
  logic         entry_drop_q;
  logic         window_drop_q;
  logic         lock_candidate_q;
  logic         segment_start_q;
  logic         segment_in_window_q;
  logic [255:0] bank_read_data_q;
  logic         word_pop_q;
  logic         free_queue_empty_q;
  logic         free_clear_busy_q;

  always_ff @(posedge clk_core) begin
    root_open_q <= root_open;
    cfg_enable_q <= cfg_enable;
    cfg_format_q <= cfg_format;
    cfg_lead_q <= cfg_lead;
    cfg_unlock_limit_q <= cfg_unlock_limit;
    cfg_clear_q <= cfg_clear;
    video_reset_q <= video_reset;
    aligner_busy_q <= aligner_busy;
    entry_ready_q <= entry_ready;
    entry_in_window_q <= entry_in_window;
    entry_word_q <= entry_word;
    entry_slot_q <= entry_slot;
    entry_parity_q <= entry_parity;
    entry_data_q <= entry_data;
    entry_mask_q <= entry_mask;
    entry_complete_q <= entry_complete;
    entry_drop_q <= entry_drop;
    window_drop_q <= window_drop;
    lock_candidate_q <= lock_candidate;
    segment_start_q <= segment_start;
    segment_in_window_q <= segment_in_window;
    bank_read_data_q <= bank_read_data;
    word_pop_q <= word_pop;
    free_queue_empty_q <= free_queue_empty;
    free_clear_busy_q <= free_clear_busy;
  end

  // Declare the control outputs of both copies
  logic        lock_event [2];
  logic        flush_request [2];
  logic [15:0] lead_locked [2];
  logic        format_locked [2];
  logic        enable [2];
  logic        format_720p [2];
  logic        locked [2];
  logic        lock_now [2];
  logic        full_clear_start [2];
  logic        field_start [2];
  logic        fifo_write_clear [2];
  logic        read_enable [2];
  logic        busy [2];
  logic        stat_ready [2];
  logic        stat_locked [2];
  logic        stat_underrun [2];
  logic [15:0] stat_window_drops [2];
  logic [15:0] stat_concealed [2];

  // Gate the core clock with a free enable, and the write and read clocks as the partition does
  logic core_clock;
  logic write_clock;
  logic read_clock;
  logic queue_empty;

  sg13g2_slgcp_1 u_core_gate (
    .GCLK (core_clock),
    .GATE (root_open_q),
    .CLK  (clk_core),
    .SCE  (1'b0)
  );

  sg13g2_slgcp_1 u_write_gate (
    .GCLK (write_clock),
    .GATE (aligner_busy_q | !queue_empty),
    .CLK  (core_clock),
    .SCE  (1'b0)
  );

  sg13g2_slgcp_1 u_read_gate (
    .GCLK (read_clock),
    .GATE (read_enable[0]),
    .CLK  (core_clock),
    .SCE  (1'b0)
  );

  // Push an entry only while locked or at the lock, as the aligner does
  logic entry_push;

  assign entry_push = entry_ready_q & ((locked[0] & entry_in_window_q) | lock_now[0]);

  // Declare the nets between the write side units
  logic         head_valid;
  logic [9:0]   head_word;
  logic [1:0]   head_slot;
  logic         head_parity;
  logic [127:0] head_data;
  logic [15:0]  head_mask;
  logic         head_complete;
  logic         head_pending0;
  logic         head_pending1;
  logic         grant_word0;
  logic         grant_word1;
  logic [1:0]   credit_return;

  logic [10:0]  reader_row;
  logic [10:0]  reader_row_next;
  logic [10:0]  reader_row_after;
  logic [9:0]   reader_passed;
  logic [1:0]   stale_slot;
  logic         stale_parity;
  logic         reader_valid;
  logic [1:0]   reader_bank;
  logic [8:0]   reader_address;
  logic         reader_write;
  logic [63:0]  reader_data;
  logic         reader_urgent;
  logic         reader_grant;
  logic         concealed;

  logic         coverage_request;
  logic [1:0]   coverage_slot;
  logic [3:0]   coverage_group;
  logic         coverage_grant;
  logic         coverage_valid;
  logic [63:0]  coverage_data;
  logic         slot_clear_start;
  logic [1:0]   slot_clear_slot;
  logic         clear_busy;
  logic         set_ready;
  logic         set_push;
  logic [9:0]   set_word;
  logic [1:0]   set_slot;
  logic         set_parity;

  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [35:0]  bank_address;
  logic [255:0] bank_data;
  logic [31:0]  bank_byte_mask;
  logic [255:0] read_data;

  logic         word_valid;
  logic [63:0]  word_data;

  // Leave the queue and clear inputs free for a run at the control's own boundary
  logic control_queue_empty;
  logic control_clear_busy;

`ifdef CONTROL_ONLY
  assign control_queue_empty = free_queue_empty_q;
  assign control_clear_busy = free_clear_busy_q;
`else
  assign control_queue_empty = queue_empty;
  assign control_clear_busy = clear_busy;
`endif

  // Compare the original control and the mutated one, from the same inputs
  channel_control u_original (
    .clk_core (clk_core), .clk_gated (core_clock), .rst_n (rst_n),
    .cfg_enable (cfg_enable_q), .cfg_format (cfg_format_q), .cfg_lead (cfg_lead_q),
    .cfg_unlock_limit (cfg_unlock_limit_q), .cfg_clear (cfg_clear_q),
    .video_reset (video_reset_q), .flush_ack (flush_ack), .field_toggle (field_toggle), .underrun_toggle (underrun_toggle),
    .lock_event (lock_event[0]), .flush_request (flush_request[0]), .lead_locked (lead_locked[0]), .format_locked (format_locked[0]),
    .lock_candidate (lock_candidate_q), .segment_start (segment_start_q), .segment_in_window (segment_in_window_q),
    .window_drop (window_drop_q), .queue_empty (control_queue_empty),
    .enable (enable[0]), .format_720p (format_720p[0]), .locked (locked[0]), .lock_now (lock_now[0]),
    .concealed (concealed), .clear_busy (control_clear_busy),
    .full_clear_start (full_clear_start[0]), .field_start (field_start[0]), .fifo_write_clear (fifo_write_clear[0]),
    .read_enable (read_enable[0]), .busy (busy[0]),
    .stat_ready (stat_ready[0]), .stat_locked (stat_locked[0]), .stat_underrun (stat_underrun[0]),
    .stat_window_drops (stat_window_drops[0]), .stat_concealed (stat_concealed[0])
  );

  channel_control u_mutant (
    .clk_core (clk_core), .clk_gated (core_clock), .rst_n (rst_n),
    .cfg_enable (cfg_enable_q), .cfg_format (cfg_format_q), .cfg_lead (cfg_lead_q),
    .cfg_unlock_limit (cfg_unlock_limit_q), .cfg_clear (cfg_clear_q),
    .video_reset (video_reset_q), .flush_ack (flush_ack), .field_toggle (field_toggle), .underrun_toggle (underrun_toggle),
    .lock_event (lock_event[1]), .flush_request (flush_request[1]), .lead_locked (lead_locked[1]), .format_locked (format_locked[1]),
    .lock_candidate (lock_candidate_q), .segment_start (segment_start_q), .segment_in_window (segment_in_window_q),
    .window_drop (window_drop_q), .queue_empty (control_queue_empty),
    .enable (enable[1]), .format_720p (format_720p[1]), .locked (locked[1]), .lock_now (lock_now[1]),
    .concealed (concealed), .clear_busy (control_clear_busy),
    .full_clear_start (full_clear_start[1]), .field_start (field_start[1]), .fifo_write_clear (fifo_write_clear[1]),
    .read_enable (read_enable[1]), .busy (busy[1]),
    .stat_ready (stat_ready[1]), .stat_locked (stat_locked[1]), .stat_underrun (stat_underrun[1]),
    .stat_window_drops (stat_window_drops[1]), .stat_concealed (stat_concealed[1])
  );

  // Run the partition's write queue, scheduler, coverage store and reader on the original control
  write_queue u_write_queue (
    .clk_core (core_clock), .clk_write (write_clock), .rst_n (rst_n), .test_enable (1'b0),
    .push (entry_push), .push_word (entry_word_q), .push_slot (entry_slot_q), .push_parity (entry_parity_q),
    .push_data (entry_data_q), .push_mask (entry_mask_q), .push_complete (entry_complete_q), .drop (entry_drop_q),
    .head_valid (head_valid), .head_word (head_word), .head_slot (head_slot), .head_parity (head_parity),
    .head_data (head_data), .head_mask (head_mask), .head_complete (head_complete),
    .head_pending0 (head_pending0), .head_pending1 (head_pending1),
    .grant_word0 (grant_word0), .grant_word1 (grant_word1),
    .credit_return (credit_return), .empty (queue_empty)
  );

  bank_scheduler u_scheduler (
    .clk_core (core_clock), .rst_n (rst_n), .test_enable (1'b0),
    .head_valid (head_valid), .head_word (head_word), .head_slot (head_slot), .head_parity (head_parity),
    .head_data (head_data), .head_mask (head_mask), .head_complete (head_complete),
    .head_pending0 (head_pending0), .head_pending1 (head_pending1),
    .grant_word0 (grant_word0), .grant_word1 (grant_word1),
    .reader_valid (reader_valid), .reader_bank (reader_bank), .reader_address (reader_address),
    .reader_write (reader_write), .reader_data (reader_data), .reader_urgent (reader_urgent), .reader_grant (reader_grant),
    .set_ready (set_ready), .set_push (set_push), .set_word (set_word), .set_slot (set_slot), .set_parity (set_parity),
    .bank_enable (bank_enable), .bank_write (bank_write), .bank_address (bank_address), .bank_data (bank_data),
    .bank_byte_mask (bank_byte_mask), .bank_read_data (bank_read_data_q), .read_data (read_data)
  );

  coverage_store u_coverage (
    .clk_core (clk_core), .clk_gated (core_clock), .rst_n (rst_n), .test_enable (1'b0), .locked (locked[0]),
    .full_clear_start (full_clear_start[0]), .slot_clear_start (slot_clear_start), .slot_clear_slot (slot_clear_slot),
    .clear_busy (clear_busy),
    .read_request (coverage_request), .read_slot (coverage_slot), .read_group (coverage_group),
    .read_grant (coverage_grant), .read_valid (coverage_valid), .read_data (coverage_data),
    .set_push (set_push), .set_word (set_word), .set_slot (set_slot), .set_parity (set_parity),
    .stale_slot (stale_slot), .stale_parity (stale_parity), .set_ready (set_ready)
  );

  raster_reader u_reader (
    .clk_core (core_clock), .clk_read (read_clock), .rst_n (rst_n), .test_enable (1'b0),
    .clear (!locked[0]), .lock_now (lock_now[0]), .format_720p (format_720p[0]), .field_start (field_start[0]),
    .row (reader_row), .row_next (reader_row_next), .row_after (reader_row_after), .passed (reader_passed),
    .stale_slot (stale_slot), .stale_parity (stale_parity),
    .coverage_request (coverage_request), .coverage_slot (coverage_slot), .coverage_group (coverage_group),
    .coverage_grant (coverage_grant), .coverage_valid (coverage_valid), .coverage_data (coverage_data),
    .slot_clear_start (slot_clear_start), .slot_clear_slot (slot_clear_slot),
    .request_valid (reader_valid), .request_bank (reader_bank), .request_address (reader_address),
    .request_write (reader_write), .request_data (reader_data), .urgent (reader_urgent),
    .request_grant (reader_grant), .read_data (read_data),
    .word_valid (word_valid), .word_data (word_data), .word_pop (word_pop_q & word_valid), .concealed (concealed)
  );

  // Check every output of the control in every step
  always_comb
    if (age == 2'd3) begin
      assert ({lock_event[0], flush_request[0], lead_locked[0], format_locked[0]}
              == {lock_event[1], flush_request[1], lead_locked[1], format_locked[1]});
      assert ({enable[0], format_720p[0], locked[0], lock_now[0]} == {enable[1], format_720p[1], locked[1], lock_now[1]});
      assert ({full_clear_start[0], field_start[0], fifo_write_clear[0], read_enable[0], busy[0]}
              == {full_clear_start[1], field_start[1], fifo_write_clear[1], read_enable[1], busy[1]});
      assert ({stat_ready[0], stat_locked[0], stat_underrun[0], stat_window_drops[0], stat_concealed[0]}
              == {stat_ready[1], stat_locked[1], stat_underrun[1], stat_window_drops[1], stat_concealed[1]});
    end

  // Hold the copies equal but for the drained flag. The flags differ only
  // from an unlock until the queue drains, which ends early in the full clear,
  // because no entry is pushed and one leaves in every cycle of the clear.
  logic       drained_apart;
  logic [4:0] queued;

  assign drained_apart = u_original.drained != u_mutant.drained;
  assign queued = 5'(u_write_queue.count) + 5'(u_write_queue.head_valid);

`ifndef CONTROL_ONLY
  always_comb
    if (age == 2'd3) begin
      assert ({u_original.enable, u_original.format_720p, u_original.clear_counters, u_original.lead, u_original.unlock_limit}
              == {u_mutant.enable, u_mutant.format_720p, u_mutant.clear_counters, u_mutant.lead, u_mutant.unlock_limit});
      assert ({u_original.u_ack_sync.stage1, u_original.u_ack_sync.stage2, u_original.u_field_sync.stage1,
               u_original.u_field_sync.stage2, u_original.u_underrun_sync.stage1, u_original.u_underrun_sync.stage2,
               u_original.field_seen, u_original.underrun_seen, u_original.outside_count}
              == {u_mutant.u_ack_sync.stage1, u_mutant.u_ack_sync.stage2, u_mutant.u_field_sync.stage1,
                  u_mutant.u_field_sync.stage2, u_mutant.u_underrun_sync.stage1, u_mutant.u_underrun_sync.stage2,
                  u_mutant.field_seen, u_mutant.underrun_seen, u_mutant.outside_count});
      assert ({u_original.locked, u_original.clear_state, u_original.flush_needed, u_original.flush_request,
               u_original.lock_event, u_original.settle, u_original.lead_locked, u_original.format_locked}
              == {u_mutant.locked, u_mutant.clear_state, u_mutant.flush_needed, u_mutant.flush_request,
                  u_mutant.lock_event, u_mutant.settle, u_mutant.lead_locked, u_mutant.format_locked});
      assert ({u_original.stat_ready_q, u_original.stat_underrun, u_original.stat_window_drops, u_original.stat_concealed}
              == {u_mutant.stat_ready_q, u_mutant.stat_underrun, u_mutant.stat_window_drops, u_mutant.stat_concealed});
      assert (u_original.clear_state != 2'd3);
      assert (u_write_queue.count == '0 || u_write_queue.head_valid);
      assert (!u_original.drained || u_mutant.drained);
      if (drained_apart) begin
        assert (!u_original.locked);
        assert (u_original.clear_state != 2'd2);
        if (u_original.clear_state == 2'd0)
          assert (u_original.settle == 3'd7);
        if (u_original.clear_state == 2'd1) begin
          assert (u_coverage.clear_active && u_coverage.clear_stop == 6'd63);
          assert (u_coverage.set_count == '0);
          assert (u_reader.mode == 2'd0 && u_reader.writeback_count == 2'd0 && !u_reader.slot_clear_q);
          assert (7'(queued) + 7'(u_coverage.clear_address) <= 7'd17);
        end
      end
    end
`endif

  // Cover an unlock with entries queued, and a lock after such an unlock
  // The reach tasks state each case as a false assertion, because abc bmc3
  // finds traces of over 70 cycles far sooner than a cover run on smtbmc.
  logic unlocked_queued = 1'b0;

  always_ff @(posedge step_clock)
    if (!rst_n)
      unlocked_queued <= 1'b0;
    else if (drained_apart && queued != '0)
      unlocked_queued <= 1'b1;

  always_comb
    if (age == 2'd3 && rst_n) begin
`ifdef REACH_UNLOCK
      assert (!(drained_apart && queued >= 5'd2));
`elsif REACH_RELOCK
      assert (!(unlocked_queued && lock_now[0]));
`else
      cover (drained_apart && queued >= 5'd2);
      cover (unlocked_queued && lock_now[0]);
`endif
    end

endmodule
