// Aligner with dispatch data free between beats and a gated beat capture, formal wrapper

module aligner_quiet (
  (* gclk *) input logic step_clock,
  input  logic        rst_n,
  input  logic        write_open,
  input  logic        root_open,
  input  logic        disp_valid,
  input  logic [63:0] disp_data,
  input  logic [7:0]  disp_keep,
  input  logic        disp_start,
  input  logic [2:0]  disp_lane,
  input  logic [9:0]  disp_row,
  input  logic        disp_field,
  input  logic [10:0] disp_offset,
  input  logic [63:0] other_data,
  input  logic [7:0]  other_keep,
  input  logic        other_start,
  input  logic [2:0]  other_lane,
  input  logic [9:0]  other_row,
  input  logic        other_field,
  input  logic [10:0] other_offset,
  input  logic        format_720p,
  input  logic        locked,
  input  logic        lock_now,
  input  logic [10:0] reader_row,
  input  logic [10:0] reader_row_next,
  input  logic [10:0] reader_row_after,
  input  logic [9:0]  reader_passed
);

  // Derive clk_core from the step clock, which may pause
  logic clk_core = 1'b0;

  always_ff @(posedge step_clock)
    clk_core <= !clk_core;

  // Keep the copy's dispatch inputs equal to the first one's during a beat only
  always_comb
    if (disp_valid)
      assume ({other_data, other_keep, other_start, other_lane, other_row, other_field, other_offset}
              == {disp_data, disp_keep, disp_start, disp_lane, disp_row, disp_field, disp_offset});

  // Hold reset for the first steps
  logic [1:0] age = '0;

  always_ff @(posedge step_clock)
    if (age != 2'd3)
      age <= age + 2'd1;

  always_comb
    if (age != 2'd3)
      assume (!rst_n);

  // Open the root and write gates at least while the aligner is busy, as the partition does
  logic busy_one;
  logic clk_gated;
  logic clk_write;

  sg13g2_slgcp_1 u_root_gate (
    .GCLK (clk_gated),
    .GATE (root_open | write_open | busy_one),
    .CLK  (clk_core),
    .SCE  (1'b0)
  );

  sg13g2_slgcp_1 u_write_gate (
    .GCLK (clk_write),
    .GATE (write_open | busy_one),
    .CLK  (clk_gated),
    .SCE  (1'b0)
  );

  // Clock the second copy's beat capture registers only in the cycles of a
  // beat, as the partition's dispatch gate does
  logic clk_dispatch;

  sg13g2_slgcp_1 u_dispatch_gate (
    .GCLK (clk_dispatch),
    .GATE (disp_valid),
    .CLK  (clk_core),
    .SCE  (1'b0)
  );

  // Compare two copies
  logic         push [2];
  logic [9:0]   word [2];
  logic [1:0]   slot [2];
  logic         parity [2];
  logic [127:0] data [2];
  logic [15:0]  mask [2];
  logic         complete [2];
  logic         drop [2];
  logic         window_drop [2];
  logic         lock_candidate [2];
  logic         segment_start [2];
  logic         segment_in_window [2];
  logic         busy [2];

  pgroup_aligner u_one (
    .clk_core (clk_core), .clk_dispatch (clk_core), .clk_gated (clk_gated), .clk_write (clk_write), .rst_n (rst_n),
    .test_enable (1'b0), .disp_valid (disp_valid), .disp_data (disp_data), .disp_keep (disp_keep), .disp_start (disp_start),
    .disp_lane (disp_lane), .disp_row (disp_row), .disp_field (disp_field), .disp_offset (disp_offset),
    .format_720p (format_720p), .locked (locked), .lock_now (lock_now), .reader_row (reader_row),
    .reader_row_next (reader_row_next), .reader_row_after (reader_row_after), .reader_passed (reader_passed),
    .entry_push (push[0]), .entry_word (word[0]), .entry_slot (slot[0]), .entry_parity (parity[0]),
    .entry_data (data[0]), .entry_mask (mask[0]), .entry_complete (complete[0]), .entry_drop (drop[0]),
    .window_drop (window_drop[0]), .lock_candidate (lock_candidate[0]), .segment_start (segment_start[0]),
    .segment_in_window (segment_in_window[0]), .busy (busy[0])
  );

  pgroup_aligner u_two (
    .clk_core (clk_core), .clk_dispatch (clk_dispatch), .clk_gated (clk_gated), .clk_write (clk_write), .rst_n (rst_n),
    .test_enable (1'b0), .disp_valid (disp_valid), .disp_data (other_data), .disp_keep (other_keep), .disp_start (other_start),
    .disp_lane (other_lane), .disp_row (other_row), .disp_field (other_field), .disp_offset (other_offset),
    .format_720p (format_720p), .locked (locked), .lock_now (lock_now), .reader_row (reader_row),
    .reader_row_next (reader_row_next), .reader_row_after (reader_row_after), .reader_passed (reader_passed),
    .entry_push (push[1]), .entry_word (word[1]), .entry_slot (slot[1]), .entry_parity (parity[1]),
    .entry_data (data[1]), .entry_mask (mask[1]), .entry_complete (complete[1]), .entry_drop (drop[1]),
    .window_drop (window_drop[1]), .lock_candidate (lock_candidate[1]), .segment_start (segment_start[1]),
    .segment_in_window (segment_in_window[1]), .busy (busy[1])
  );

  assign busy_one = busy[0];

  // Check every output where the partition reads it
  always_comb
    if (age == 2'd3 && rst_n && clk_core) begin
      assert (push[0] == push[1]);
      assert (drop[0] == drop[1]);
      assert (window_drop[0] == window_drop[1]);
      assert (lock_candidate[0] == lock_candidate[1]);
      assert (segment_start[0] == segment_start[1]);
      assert (busy[0] == busy[1]);
      if (push[0])
        assert ({word[0], slot[0], parity[0], data[0], mask[0], complete[0]} == {word[1], slot[1], parity[1], data[1], mask[1], complete[1]});
      if (segment_start[0])
        assert (segment_in_window[0] == segment_in_window[1]);
    end

  // Hold the state that the outputs read equal in both copies
  always_comb
    if (age == 2'd3 && rst_n) begin
      assert (u_one.in_valid == u_two.in_valid);
      if (u_one.in_valid)
        assert (u_one.in_beat == u_two.in_beat);
      assert ({u_one.buffer_count, u_one.buffer_read_index, u_one.buffer_write_index, u_one.tail_done}
              == {u_two.buffer_count, u_two.buffer_read_index, u_two.buffer_write_index, u_two.tail_done});
      assert (u_one.buffer_count <= 2'd2);
      assert (u_one.buffer_write_index == (u_one.buffer_read_index ^ u_one.buffer_count[0]));
      if (u_one.buffer_count != '0)
        assert (u_one.buffer_beat[u_one.buffer_read_index] == u_two.buffer_beat[u_two.buffer_read_index]);
      if (u_one.buffer_count == 2'd2)
        assert (u_one.buffer_beat[!u_one.buffer_read_index] == u_two.buffer_beat[!u_two.buffer_read_index]);
      assert ({u_one.segment_valid, u_one.segment_in_range, u_one.segment_row, u_one.segment_slot, u_one.segment_parity,
               u_one.segment_word, u_one.segment_overflow, u_one.segment_byte}
              == {u_two.segment_valid, u_two.segment_in_range, u_two.segment_row, u_two.segment_slot, u_two.segment_parity,
                  u_two.segment_word, u_two.segment_overflow, u_two.segment_byte});
      assert (u_one.part_valid == u_two.part_valid);
      if (u_one.part_valid)
        assert ({u_one.part_has_credit, u_one.part_starts, u_one.part_lock_row, u_one.part_segment_valid, u_one.part_in_range,
                 u_one.part_row, u_one.part_slot, u_one.part_parity, u_one.held_word, u_one.held_word_ahead,
                 u_one.held_overflow, u_one.held_overflow_ahead, u_one.held_byte, u_one.held_end, u_one.held_shift,
                 u_one.held_mask, u_one.held_data}
                == {u_two.part_has_credit, u_two.part_starts, u_two.part_lock_row, u_two.part_segment_valid, u_two.part_in_range,
                    u_two.part_row, u_two.part_slot, u_two.part_parity, u_two.held_word, u_two.held_word_ahead,
                    u_two.held_overflow, u_two.held_overflow_ahead, u_two.held_byte, u_two.held_end, u_two.held_shift,
                    u_two.held_mask, u_two.held_data});
      assert ({u_one.chain_valid, u_one.chain_row, u_one.chain_word, u_one.chain_byte, u_one.chain_first_word, u_one.chain_first_plus}
              == {u_two.chain_valid, u_two.chain_row, u_two.chain_word, u_two.chain_byte, u_two.chain_first_word, u_two.chain_first_plus});
    end

  // Show that beats reach the compare
  always_comb begin
    cover (push[0] && age == 2'd3 && rst_n);
    cover (segment_start[0] && age == 2'd3 && rst_n);
  end

endmodule
