// Channel partition

module depkt_channel #(
  parameter int WQ_DEPTH = depkt_pkg::WQ_DEPTH
) (
  // clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_video,
  input  logic        rst_core_n,
  input  logic        rst_video_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // dispatch beats from the top
  input  logic        disp_valid,
  input  logic [63:0] disp_data,
  input  logic [7:0]  disp_keep,
  input  logic        disp_start,
  input  logic [2:0]  disp_lane,
  input  logic [9:0]  disp_row,
  input  logic        disp_field,
  input  logic [10:0] disp_offset,
  output logic [1:0]  credit_return,

  // configuration
  input  logic        cfg_enable,
  input  logic        cfg_format,
  input  logic [15:0] cfg_lead,
  input  logic [7:0]  cfg_unlock_limit,
  input  logic        cfg_clear,

  // status
  output logic        stat_ready,
  output logic        stat_locked,
  output logic        stat_underrun,
  output logic [15:0] stat_window_drops,
  output logic [15:0] stat_concealed,

  // video output
  output logic [19:0] pix_data
);

  // Release the core reset through a synchronizer. Test mode takes the port
  // directly, so that data shifted through the synchronizer never resets a chain.
  logic core_reset_synced_n;
  logic core_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_reset_synced_n)
  );

  assign core_reset_n = test_mode ? rst_core_n : core_reset_synced_n;

  // Select the core clock for the video tree in test mode
  logic video_root_clock;

  clock_mux u_video_mux (
    .clk_functional (clk_video),
    .clk_test       (clk_core),
    .select_test    (test_mode),
    .clk_out        (video_root_clock)
  );

  // Release the video reset on the ungated video clock, bypassed in test mode
  logic video_reset_synced_n;
  logic video_reset_n;

  reset_sync u_video_reset_sync (
    .clk       (video_root_clock),
    .rst_in_n  (rst_video_n),
    .rst_out_n (video_reset_synced_n)
  );

  assign video_reset_n = test_mode ? rst_video_n : video_reset_synced_n;

  // Carry each reset into the other domain as a synchronous clear
  logic core_running;
  logic video_running;
  logic video_running_in_core;
  logic core_running_in_video;
  logic video_reset_in_core;
  logic core_reset_in_video;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge video_root_clock or negedge video_reset_n) begin
    if (!video_reset_n) begin
      video_running <= 1'b0;
    end else begin
      video_running <= 1'b1;
    end
  end

  sync_bit u_video_reset_in_core (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (video_running),
    .q     (video_running_in_core)
  );

  sync_bit u_core_reset_in_video (
    .clk   (video_root_clock),
    .rst_n (video_reset_n),
    .d     (core_running),
    .q     (core_running_in_video)
  );

  assign video_reset_in_core = !video_running_in_core;
  assign core_reset_in_video = !core_running_in_video;

  // Declare the core side nets
  logic         enable;
  logic         format_720p;
  logic         locked;
  logic         lock_now;
  logic         lock_event;
  logic         flush_request;
  logic [15:0]  lead_locked;
  logic         format_locked;
  logic         full_clear_start;
  logic         field_start;
  logic         fifo_write_clear;
  logic         read_enable;
  logic         control_busy;

  logic         aligner_busy;
  logic         entry_push;
  logic [9:0]   entry_word;
  logic [1:0]   entry_slot;
  logic         entry_parity;
  logic [127:0] entry_data;
  logic [15:0]  entry_mask;
  logic         entry_complete;
  logic         entry_drop;
  logic         window_drop;
  logic         lock_candidate;
  logic         segment_start;
  logic         segment_in_window;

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
  logic         queue_empty;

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
  logic [255:0] bank_read_data;
  logic [255:0] read_data;

  logic         word_valid;
  logic [63:0]  word_data;
  logic         word_pop;
  logic         group_valid;
  logic [39:0]  group_data;
  logic         fifo_full;

  // Declare the video side nets
  logic         video_enable;
  logic         flush_request_video;
  logic         lock_event_video;
  logic         flush_ack;
  logic         field_toggle;
  logic         underrun_toggle;
  logic         fifo_empty;
  logic [39:0]  fifo_data;
  logic         fifo_pop;
  logic         fifo_read_clear;

  // Gate the partition's core registers while the channel is idle
  // A beat or a CLEAR pulse at the ports opens the gate for the edge that
  // reads its capture register, and any other activity holds it open for one
  // edge more, so no gated register misses an edge that would change it. The
  // enable is a register ORed with a synchronizer output, because the gate's
  // clock pin leads its registers by about 2 ns.
  logic core_clock;
  logic core_busy;
  logic core_active;

  assign core_busy = aligner_busy | !queue_empty | (credit_return != 2'd0) | control_busy | clear_busy | video_reset_in_core;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_active <= 1'b1;
    end else begin
      core_active <= disp_valid | cfg_clear | core_busy;
    end
  end

  clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (core_active | video_reset_in_core),
    .test_enable (scan_en),
    .gated_clk   (core_clock)
  );

  // Gate the aligner's beat capture registers on the port's beat
  // Their contents count only with the registered valid flag, which stays on
  // clk_core, so they need an edge only in the cycles of a beat. The enable
  // comes straight from disp_valid, so the gate stays beside its registers.
  logic dispatch_clock;

  clock_gate u_dispatch_gate (
    .clk         (clk_core),
    .enable      (disp_valid),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clock)
  );

  // Gate the write side on dispatch traffic or queued entries
  logic write_clock;

  clock_gate u_write_gate (
    .clk         (core_clock),
    .enable      (aligner_busy | !queue_empty),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // Gate the read side on the output enable and the unlock flush
  logic read_clock;

  clock_gate u_read_gate (
    .clk         (core_clock),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  // Gate the video tree on the synchronized output enable
  logic       video_clock;
  logic [3:0] video_hold;
  logic       video_gate_enable;

  sync_bit u_enable_sync (
    .clk   (video_root_clock),
    .rst_n (video_reset_n),
    .d     (enable),
    .q     (video_enable)
  );

  sync_bit u_flush_request_sync (
    .clk   (video_root_clock),
    .rst_n (video_reset_n),
    .d     (flush_request),
    .q     (flush_request_video)
  );

  sync_bit u_lock_event_sync (
    .clk   (video_root_clock),
    .rst_n (video_reset_n),
    .d     (lock_event),
    .q     (lock_event_video)
  );

  // Keep the gate open for a few cycles after the enable falls, so that the
  // flush request from the core always finds the video clock running.
  always_ff @(posedge video_root_clock or negedge video_reset_n) begin
    if (!video_reset_n) begin
      video_hold <= '0;
    end else if (video_enable) begin
      video_hold <= 4'd15;
    end else if (video_hold != 4'd0) begin
      video_hold <= video_hold - 4'd1;
    end
  end

  assign video_gate_enable = video_enable | (video_hold != 4'd0) | (flush_request_video != flush_ack) | core_reset_in_video;

  clock_gate u_video_gate (
    .clk         (video_root_clock),
    .enable      (video_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (video_clock)
  );

  // Track configuration, lock and status
  channel_control u_control (
    .clk_core          (clk_core),
    .clk_gated         (core_clock),
    .rst_n             (core_reset_n),
    .cfg_enable        (cfg_enable),
    .cfg_format        (cfg_format),
    .cfg_lead          (cfg_lead),
    .cfg_unlock_limit  (cfg_unlock_limit),
    .cfg_clear         (cfg_clear),
    .video_reset       (video_reset_in_core),
    .flush_ack         (flush_ack),
    .field_toggle      (field_toggle),
    .underrun_toggle   (underrun_toggle),
    .lock_event        (lock_event),
    .flush_request     (flush_request),
    .lead_locked       (lead_locked),
    .format_locked     (format_locked),
    .lock_candidate    (lock_candidate),
    .segment_start     (segment_start),
    .segment_in_window (segment_in_window),
    .window_drop       (window_drop),
    .queue_empty       (queue_empty),
    .enable            (enable),
    .format_720p       (format_720p),
    .locked            (locked),
    .lock_now          (lock_now),
    .concealed         (concealed),
    .clear_busy        (clear_busy),
    .full_clear_start  (full_clear_start),
    .field_start       (field_start),
    .fifo_write_clear  (fifo_write_clear),
    .read_enable       (read_enable),
    .busy              (control_busy),
    .stat_ready        (stat_ready),
    .stat_locked       (stat_locked),
    .stat_underrun     (stat_underrun),
    .stat_window_drops (stat_window_drops),
    .stat_concealed    (stat_concealed)
  );

  // Align and queue the dispatch beats
  pgroup_aligner u_aligner (
    .clk_core          (clk_core),
    .clk_dispatch      (dispatch_clock),
    .clk_gated         (core_clock),
    .clk_write         (write_clock),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .disp_valid        (disp_valid),
    .disp_data         (disp_data),
    .disp_keep         (disp_keep),
    .disp_start        (disp_start),
    .disp_lane         (disp_lane),
    .disp_row          (disp_row),
    .disp_field        (disp_field),
    .disp_offset       (disp_offset),
    .format_720p       (format_720p),
    .locked            (locked),
    .lock_now          (lock_now),
    .reader_row        (reader_row),
    .reader_row_next   (reader_row_next),
    .reader_row_after  (reader_row_after),
    .reader_passed     (reader_passed),
    .entry_push        (entry_push),
    .entry_word        (entry_word),
    .entry_slot        (entry_slot),
    .entry_parity      (entry_parity),
    .entry_data        (entry_data),
    .entry_mask        (entry_mask),
    .entry_complete    (entry_complete),
    .entry_drop        (entry_drop),
    .window_drop       (window_drop),
    .lock_candidate    (lock_candidate),
    .segment_start     (segment_start),
    .segment_in_window (segment_in_window),
    .busy              (aligner_busy)
  );

  write_queue #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_write_queue (
    .clk_core      (core_clock),
    .clk_write     (write_clock),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .push          (entry_push),
    .push_word     (entry_word),
    .push_slot     (entry_slot),
    .push_parity   (entry_parity),
    .push_data     (entry_data),
    .push_mask     (entry_mask),
    .push_complete (entry_complete),
    .drop          (entry_drop),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .head_slot     (head_slot),
    .head_parity   (head_parity),
    .head_data     (head_data),
    .head_mask     (head_mask),
    .head_complete (head_complete),
    .head_pending0 (head_pending0),
    .head_pending1 (head_pending1),
    .grant_word0   (grant_word0),
    .grant_word1   (grant_word1),
    .credit_return (credit_return),
    .empty         (queue_empty)
  );

  // Schedule the banks and keep the coverage bits
  bank_scheduler u_scheduler (
    .clk_core       (core_clock),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_slot      (head_slot),
    .head_parity    (head_parity),
    .head_data      (head_data),
    .head_mask      (head_mask),
    .head_complete  (head_complete),
    .head_pending0  (head_pending0),
    .head_pending1  (head_pending1),
    .grant_word0    (grant_word0),
    .grant_word1    (grant_word1),
    .reader_valid   (reader_valid),
    .reader_bank    (reader_bank),
    .reader_address (reader_address),
    .reader_write   (reader_write),
    .reader_data    (reader_data),
    .reader_urgent  (reader_urgent),
    .reader_grant   (reader_grant),
    .set_ready      (set_ready),
    .set_push       (set_push),
    .set_word       (set_word),
    .set_slot       (set_slot),
    .set_parity     (set_parity),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_data      (bank_data),
    .bank_byte_mask (bank_byte_mask),
    .bank_read_data (bank_read_data),
    .read_data      (read_data)
  );

  line_buffer u_line_buffer (
    .clk        (clk_core),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_data),
    .byte_mask  (bank_byte_mask),
    .read_data  (bank_read_data)
  );

  coverage_store u_coverage (
    .clk_core         (clk_core),
    .clk_gated        (core_clock),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .locked           (locked),
    .full_clear_start (full_clear_start),
    .slot_clear_start (slot_clear_start),
    .slot_clear_slot  (slot_clear_slot),
    .clear_busy       (clear_busy),
    .read_request     (coverage_request),
    .read_slot        (coverage_slot),
    .read_group       (coverage_group),
    .read_grant       (coverage_grant),
    .read_valid       (coverage_valid),
    .read_data        (coverage_data),
    .set_push         (set_push),
    .set_word         (set_word),
    .set_slot         (set_slot),
    .set_parity       (set_parity),
    .stale_slot       (stale_slot),
    .stale_parity     (stale_parity),
    .set_ready        (set_ready)
  );

  // Read the raster and convert words to groups
  raster_reader u_reader (
    .clk_core         (core_clock),
    .clk_read         (read_clock),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .clear            (!locked),
    .lock_now         (lock_now),
    .format_720p      (format_720p),
    .field_start      (field_start),
    .row              (reader_row),
    .row_next         (reader_row_next),
    .row_after        (reader_row_after),
    .passed           (reader_passed),
    .stale_slot       (stale_slot),
    .stale_parity     (stale_parity),
    .coverage_request (coverage_request),
    .coverage_slot    (coverage_slot),
    .coverage_group   (coverage_group),
    .coverage_grant   (coverage_grant),
    .coverage_valid   (coverage_valid),
    .coverage_data    (coverage_data),
    .slot_clear_start (slot_clear_start),
    .slot_clear_slot  (slot_clear_slot),
    .request_valid    (reader_valid),
    .request_bank     (reader_bank),
    .request_address  (reader_address),
    .request_write    (reader_write),
    .request_data     (reader_data),
    .urgent           (reader_urgent),
    .request_grant    (reader_grant),
    .read_data        (read_data),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_pop         (word_pop),
    .concealed        (concealed)
  );

  word_converter u_converter (
    .clk         (read_clock),
    .rst_n       (core_reset_n),
    .clear       (!locked),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_pop    (word_pop),
    .group_valid (group_valid),
    .group_data  (group_data),
    .group_ready (!fifo_full)
  );

  video_fifo u_fifo (
    .clk_core    (core_clock),
    .test_enable (scan_en),
    .clk_write   (read_clock),
    .write_rst_n (core_reset_n),
    .write_clear (fifo_write_clear),
    .write_valid (group_valid),
    .write_data  (group_data),
    .write_full  (fifo_full),
    .clk_read    (video_clock),
    .read_rst_n  (video_reset_n),
    .read_clear  (fifo_read_clear),
    .read_pop    (fifo_pop),
    .read_empty  (fifo_empty),
    .read_data   (fifo_data)
  );

  // Play the raster out
  bt1120_output u_output (
    .clk             (video_clock),
    .rst_n           (video_reset_n),
    .test_enable     (scan_en),
    .clear           (core_reset_in_video),
    .lock_event      (lock_event_video),
    .flush_request   (flush_request_video),
    .lead            (lead_locked),
    .format_720p     (format_locked),
    .flush_ack       (flush_ack),
    .field_toggle    (field_toggle),
    .underrun_toggle (underrun_toggle),
    .fifo_empty      (fifo_empty),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop),
    .fifo_clear      (fifo_read_clear),
    .pix_data        (pix_data)
  );

  // Check that credits never exceed the entries taken
  logic [1:0] beat_entries;
  logic [4:0] outstanding;

  assign beat_entries = (!disp_valid | (disp_keep == 8'd0)) ? 2'd0
                      : ((disp_start & |(disp_keep & ((8'd1 << disp_lane) - 8'd1))) ? 2'd2 : 2'd1);

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(beat_entries) - 5'(credit_return);
    end
  end

  assert property (@(posedge clk_core) disable iff (!core_reset_n)
    (outstanding + 5'(beat_entries)) >= 5'(credit_return));

  assert property (@(posedge clk_core) disable iff (!core_reset_n)
    outstanding <= 5'(WQ_DEPTH));

  // Leave the chains open until scan insertion
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 2'b00;

endmodule
