// Chain clear before a segment start, formal wrapper

module aligner_segment_valid (
  (* gclk *) input logic step_clock,
  input  logic        rst_n,
  input  logic        root_open,
  input  logic        write_open,
  input  logic        disp_valid,
  input  logic [63:0] disp_data,
  input  logic [7:0]  disp_keep,
  input  logic        disp_start,
  input  logic [2:0]  disp_lane,
  input  logic [9:0]  disp_row,
  input  logic        disp_field,
  input  logic [10:0] disp_offset,
  input  logic        format_720p,
  input  logic        locked,
  input  logic        lock_now,
  input  logic [10:0] reader_row,
  input  logic [10:0] reader_row_next,
  input  logic [10:0] reader_row_after,
  input  logic [9:0]  reader_passed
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

`ifndef NO_INITIAL_RESET
  always_comb
    if (age != 2'd3)
      assume (!rst_n);
`endif

  // Open the root and write gates at least while the aligner is busy, and
  // the dispatch gate on disp_valid, as the partition does
  logic busy_original;
  logic clk_gated;
  logic clk_write;
  logic clk_dispatch;

  sg13g2_slgcp_1 u_root_gate (
    .GCLK (clk_gated),
    .GATE (root_open | write_open | busy_original),
    .CLK  (clk_core),
    .SCE  (1'b0)
  );

  sg13g2_slgcp_1 u_write_gate (
    .GCLK (clk_write),
    .GATE (write_open | busy_original),
    .CLK  (clk_gated),
    .SCE  (1'b0)
  );

  sg13g2_slgcp_1 u_dispatch_gate (
    .GCLK (clk_dispatch),
    .GATE (disp_valid),
    .CLK  (clk_core),
    .SCE  (1'b0)
  );

  // Declare the outputs of both copies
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

  // Drive the original aligner and the mutated one from the same inputs
  pgroup_aligner u_original (
    .clk_core (clk_core), .clk_dispatch (clk_dispatch), .clk_gated (clk_gated), .clk_write (clk_write), .rst_n (rst_n),
    .test_enable (1'b0), .disp_valid (disp_valid), .disp_data (disp_data), .disp_keep (disp_keep), .disp_start (disp_start),
    .disp_lane (disp_lane), .disp_row (disp_row), .disp_field (disp_field), .disp_offset (disp_offset),
    .format_720p (format_720p), .locked (locked), .lock_now (lock_now), .reader_row (reader_row),
    .reader_row_next (reader_row_next), .reader_row_after (reader_row_after), .reader_passed (reader_passed),
    .entry_push (push[0]), .entry_word (word[0]), .entry_slot (slot[0]), .entry_parity (parity[0]),
    .entry_data (data[0]), .entry_mask (mask[0]), .entry_complete (complete[0]), .entry_drop (drop[0]),
    .window_drop (window_drop[0]), .lock_candidate (lock_candidate[0]), .segment_start (segment_start[0]),
    .segment_in_window (segment_in_window[0]), .busy (busy[0])
  );

  pgroup_aligner u_mutant (
    .clk_core (clk_core), .clk_dispatch (clk_dispatch), .clk_gated (clk_gated), .clk_write (clk_write), .rst_n (rst_n),
    .test_enable (1'b0), .disp_valid (disp_valid), .disp_data (disp_data), .disp_keep (disp_keep), .disp_start (disp_start),
    .disp_lane (disp_lane), .disp_row (disp_row), .disp_field (disp_field), .disp_offset (disp_offset),
    .format_720p (format_720p), .locked (locked), .lock_now (lock_now), .reader_row (reader_row),
    .reader_row_next (reader_row_next), .reader_row_after (reader_row_after), .reader_passed (reader_passed),
    .entry_push (push[1]), .entry_word (word[1]), .entry_slot (slot[1]), .entry_parity (parity[1]),
    .entry_data (data[1]), .entry_mask (mask[1]), .entry_complete (complete[1]), .entry_drop (drop[1]),
    .window_drop (window_drop[1]), .lock_candidate (lock_candidate[1]), .segment_start (segment_start[1]),
    .segment_in_window (segment_in_window[1]), .busy (busy[1])
  );

  assign busy_original = busy[0];

  // Gather the registers of each copy
  logic [96:0]  capture [2];
  logic [5:0]   buffer_state [2];
  logic [193:0] buffer_beats [2];
  logic [29:0]  segment_state [2];
  logic [124:0] part_state [2];
  logic [35:0]  chain_state [2];

  assign capture[0] = {u_original.in_data, u_original.in_keep, u_original.in_start, u_original.in_lane,
                       u_original.in_row, u_original.in_field, u_original.in_half_offset};
  assign capture[1] = {u_mutant.in_data, u_mutant.in_keep, u_mutant.in_start, u_mutant.in_lane,
                       u_mutant.in_row, u_mutant.in_field, u_mutant.in_half_offset};
  assign buffer_state[0] = {u_original.in_valid, u_original.buffer_read_index, u_original.buffer_write_index,
                            u_original.buffer_count, u_original.tail_done};
  assign buffer_state[1] = {u_mutant.in_valid, u_mutant.buffer_read_index, u_mutant.buffer_write_index,
                            u_mutant.buffer_count, u_mutant.tail_done};
  assign buffer_beats[0] = {u_original.buffer_beat[0], u_original.buffer_beat[1]};
  assign buffer_beats[1] = {u_mutant.buffer_beat[0], u_mutant.buffer_beat[1]};
  assign segment_state[0] = {u_original.segment_valid, u_original.segment_in_range, u_original.segment_row,
                             u_original.segment_slot, u_original.segment_parity, u_original.segment_word,
                             u_original.segment_overflow, u_original.segment_byte};
  assign segment_state[1] = {u_mutant.segment_valid, u_mutant.segment_in_range, u_mutant.segment_row,
                             u_mutant.segment_slot, u_mutant.segment_parity, u_mutant.segment_word,
                             u_mutant.segment_overflow, u_mutant.segment_byte};
  assign part_state[0] = {u_original.part_valid, u_original.part_has_credit, u_original.part_starts,
                          u_original.part_lock_row, u_original.part_segment_valid, u_original.part_in_range,
                          u_original.part_row, u_original.part_slot, u_original.part_parity, u_original.held_word,
                          u_original.held_word_ahead, u_original.held_overflow, u_original.held_overflow_ahead,
                          u_original.held_byte, u_original.held_end, u_original.held_shift, u_original.held_mask,
                          u_original.held_data};
  assign part_state[1] = {u_mutant.part_valid, u_mutant.part_has_credit, u_mutant.part_starts,
                          u_mutant.part_lock_row, u_mutant.part_segment_valid, u_mutant.part_in_range,
                          u_mutant.part_row, u_mutant.part_slot, u_mutant.part_parity, u_mutant.held_word,
                          u_mutant.held_word_ahead, u_mutant.held_overflow, u_mutant.held_overflow_ahead,
                          u_mutant.held_byte, u_mutant.held_end, u_mutant.held_shift, u_mutant.held_mask,
                          u_mutant.held_data};
  assign chain_state[0] = {u_original.chain_valid, u_original.chain_row, u_original.chain_word,
                           u_original.chain_byte, u_original.chain_first_word, u_original.chain_first_plus};
  assign chain_state[1] = {u_mutant.chain_valid, u_mutant.chain_row, u_mutant.chain_word,
                           u_mutant.chain_byte, u_mutant.chain_first_word, u_mutant.chain_first_plus};

  // Start both copies in the same state
  always_comb
    if (age == 2'd0)
      assume ({capture[0], buffer_state[0], buffer_beats[0], segment_state[0], part_state[0], chain_state[0]}
              == {capture[1], buffer_state[1], buffer_beats[1], segment_state[1], part_state[1], chain_state[1]});

  // Check every output in every step
  always_comb begin
    assert (push[0] == push[1]);
    assert (word[0] == word[1]);
    assert (slot[0] == slot[1]);
    assert (parity[0] == parity[1]);
    assert (data[0] == data[1]);
    assert (mask[0] == mask[1]);
    assert (complete[0] == complete[1]);
    assert (drop[0] == drop[1]);
    assert (window_drop[0] == window_drop[1]);
    assert (lock_candidate[0] == lock_candidate[1]);
    assert (segment_start[0] == segment_start[1]);
    assert (segment_in_window[0] == segment_in_window[1]);
    assert (busy[0] == busy[1]);
  end

  // Hold the copies' registers equal but for chain_valid, so that k-induction
  // closes. The flags differ only while the chain registers hold their reset
  // values, and a part that continues such a chain gets the same first word
  // and first_plus as one that starts a new chain.
  logic [34:0] chain_data;

  assign chain_data = chain_state[0][34:0];

`ifndef NO_INITIAL_RESET
  always_comb
    if (age == 2'd3) begin
      assert ({capture[0], buffer_state[0], buffer_beats[0], segment_state[0], part_state[0], chain_data}
              == {capture[1], buffer_state[1], buffer_beats[1], segment_state[1], part_state[1], chain_state[1][34:0]});
      if (u_original.part_valid)
        assert (u_original.part_segment_valid == u_original.segment_valid);
      if (!u_original.segment_valid)
        assert (!u_original.chain_valid && chain_data == '0);
      if (u_original.chain_valid != u_mutant.chain_valid)
        assert (!u_original.chain_valid && chain_data == '0);
    end
`endif

  // Show the chain clear with kept lanes before any segment start, the
  // copies' chain_valid apart, and a complete entry that continues a chain
  always_comb
    if (age == 2'd3 && rst_n) begin
      cover (u_original.part_valid && !u_original.part_segment_valid && u_original.held_mask != '0);
      cover (u_original.chain_valid != u_mutant.chain_valid && u_original.segment_valid);
      cover (push[0] && complete[0] && u_original.continues);
    end

endmodule
