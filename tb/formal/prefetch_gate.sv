// Prefetch entry gate clock, formal wrapper

module prefetch_gate (
  (* gclk *) input logic step_clock,
  input  logic         rst_n,
  input  logic         root_open,
  input  logic         read_open,
  input  logic         clear,
  input  logic         lock_now,
  input  logic         format_720p,
  input  logic         field_start,
  input  logic         coverage_grant,
  input  logic         coverage_valid,
  input  logic [63:0]  coverage_data,
  input  logic         request_grant,
  input  logic [255:0] read_data,
  input  logic         group_ready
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
  logic         read_open_q;
  logic         clear_q;
  logic         lock_now_q;
  logic         format_720p_q;
  logic         field_start_q;
  logic         coverage_grant_q;
  logic         coverage_valid_q;
  logic [63:0]  coverage_data_q;
  logic         request_grant_q;
  logic [255:0] read_data_q;
  logic         group_ready_q;

  always_ff @(posedge clk_core) begin
    root_open_q <= root_open;
    read_open_q <= read_open;
    clear_q <= clear;
    lock_now_q <= lock_now;
    format_720p_q <= format_720p;
    field_start_q <= field_start;
    coverage_grant_q <= coverage_grant;
    coverage_valid_q <= coverage_valid;
    coverage_data_q <= coverage_data;
    request_grant_q <= request_grant;
    group_ready_q <= group_ready;
  end

  // Gate the core and read clocks as the partition does, with free enables
  logic core_clock;
  logic read_clock;

  sg13g2_slgcp_1 u_root_gate (
    .GCLK (core_clock),
    .GATE (root_open_q),
    .CLK  (clk_core),
    .SCE  (1'b0)
  );

  sg13g2_slgcp_1 u_read_gate (
    .GCLK (read_clock),
    .GATE (read_open_q),
    .CLK  (core_clock),
    .SCE  (1'b0)
  );

  // Change the bank read data only at rising edges of the gated core clock,
  // because the scheduler's capture registers sit behind that gate. A change
  // while the gate is closed would reach the original entry, which loads on
  // the edge that reopens it, and not the mutated one, which loaded before.
  always_ff @(posedge core_clock)
    read_data_q <= read_data;

  // Compare two copies of the reader and its word converter
  logic [10:0] row [2];
  logic [10:0] row_next [2];
  logic [10:0] row_after [2];
  logic [9:0]  passed [2];
  logic [1:0]  stale_slot [2];
  logic        stale_parity [2];
  logic        coverage_request [2];
  logic [1:0]  coverage_slot [2];
  logic [3:0]  coverage_group [2];
  logic        slot_clear_start [2];
  logic [1:0]  slot_clear_slot [2];
  logic        request_valid [2];
  logic [1:0]  request_bank [2];
  logic [8:0]  request_address [2];
  logic        request_write [2];
  logic [63:0] request_data [2];
  logic        urgent [2];
  logic        word_valid [2];
  logic [63:0] word_data [2];
  logic        word_pop [2];
  logic        concealed [2];
  logic        group_valid [2];
  logic [39:0] group_data [2];

  raster_reader u_original (
    .clk_core (core_clock), .clk_read (read_clock), .rst_n (rst_n), .test_enable (1'b0),
    .clear (clear_q), .lock_now (lock_now_q), .format_720p (format_720p_q), .field_start (field_start_q),
    .row (row[0]), .row_next (row_next[0]), .row_after (row_after[0]), .passed (passed[0]),
    .stale_slot (stale_slot[0]), .stale_parity (stale_parity[0]),
    .coverage_request (coverage_request[0]), .coverage_slot (coverage_slot[0]), .coverage_group (coverage_group[0]),
    .coverage_grant (coverage_grant_q), .coverage_valid (coverage_valid_q), .coverage_data (coverage_data_q),
    .slot_clear_start (slot_clear_start[0]), .slot_clear_slot (slot_clear_slot[0]),
    .request_valid (request_valid[0]), .request_bank (request_bank[0]), .request_address (request_address[0]),
    .request_write (request_write[0]), .request_data (request_data[0]), .urgent (urgent[0]),
    .request_grant (request_grant_q), .read_data (read_data_q),
    .word_valid (word_valid[0]), .word_data (word_data[0]), .word_pop (word_pop[0]), .concealed (concealed[0])
  );

  raster_reader u_mutant (
    .clk_core (core_clock), .clk_read (read_clock), .rst_n (rst_n), .test_enable (1'b0),
    .clear (clear_q), .lock_now (lock_now_q), .format_720p (format_720p_q), .field_start (field_start_q),
    .row (row[1]), .row_next (row_next[1]), .row_after (row_after[1]), .passed (passed[1]),
    .stale_slot (stale_slot[1]), .stale_parity (stale_parity[1]),
    .coverage_request (coverage_request[1]), .coverage_slot (coverage_slot[1]), .coverage_group (coverage_group[1]),
    .coverage_grant (coverage_grant_q), .coverage_valid (coverage_valid_q), .coverage_data (coverage_data_q),
    .slot_clear_start (slot_clear_start[1]), .slot_clear_slot (slot_clear_slot[1]),
    .request_valid (request_valid[1]), .request_bank (request_bank[1]), .request_address (request_address[1]),
    .request_write (request_write[1]), .request_data (request_data[1]), .urgent (urgent[1]),
    .request_grant (request_grant_q), .read_data (read_data_q),
    .word_valid (word_valid[1]), .word_data (word_data[1]), .word_pop (word_pop[1]), .concealed (concealed[1])
  );

  word_converter u_original_converter (
    .clk (read_clock), .rst_n (rst_n), .clear (clear_q),
    .word_valid (word_valid[0]), .word_data (word_data[0]), .word_pop (word_pop[0]),
    .group_valid (group_valid[0]), .group_data (group_data[0]), .group_ready (group_ready_q)
  );

  word_converter u_mutant_converter (
    .clk (read_clock), .rst_n (rst_n), .clear (clear_q),
    .word_valid (word_valid[1]), .word_data (word_data[1]), .word_pop (word_pop[1]),
    .group_valid (group_valid[1]), .group_data (group_data[1]), .group_ready (group_ready_q)
  );

  // Start both copies from the same contents of the registers without reset
  always_comb
    if (age == 2'd0) begin
      assume (u_original.coverage_shift == u_mutant.coverage_shift);
      assume (u_original.writeback_head == u_mutant.writeback_head);
      assume (u_original.writeback_tail == u_mutant.writeback_tail);
      assume (u_original.g_prefetch[0].value == u_mutant.g_prefetch[0].value);
      assume (u_original.g_prefetch[1].value == u_mutant.g_prefetch[1].value);
      assume (u_original.g_prefetch[2].value == u_mutant.g_prefetch[2].value);
      assume (u_original.g_prefetch[3].value == u_mutant.g_prefetch[3].value);
      for (int position = 0; position < 12; position++)
        assume (u_original_converter.buffer[position] == u_mutant_converter.buffer[position]);
    end

  // Check every output of the reader, and the converter's groups, in every step
  // The mutated entry shows its next word half a cycle early while the reader
  // holds no word, so word_data is compared only with word_valid (task strict).
  always_comb
    if (age == 2'd3) begin
      assert ({row[0], row_next[0], row_after[0], passed[0], stale_slot[0], stale_parity[0]}
              == {row[1], row_next[1], row_after[1], passed[1], stale_slot[1], stale_parity[1]});
      assert ({coverage_request[0], coverage_slot[0], coverage_group[0], slot_clear_start[0], slot_clear_slot[0]}
              == {coverage_request[1], coverage_slot[1], coverage_group[1], slot_clear_start[1], slot_clear_slot[1]});
      assert ({request_valid[0], request_bank[0], request_address[0], request_write[0], request_data[0], urgent[0]}
              == {request_valid[1], request_bank[1], request_address[1], request_write[1], request_data[1], urgent[1]});
      assert (concealed[0] == concealed[1]);
      assert (word_valid[0] == word_valid[1]);
      assert (word_pop[0] == word_pop[1]);
`ifdef STRICT
      assert (word_data[0] == word_data[1]);
`else
      if (word_valid[0])
        assert (word_data[0] == word_data[1]);
`endif
      assert (group_valid[0] == group_valid[1]);
      assert (group_data[0] == group_data[1]);
    end

  // Hold the copies' state equal, with every buffered word equal and never
  // more words buffered and in flight than the four entries
  logic [2:0] in_flight;

  assign in_flight = 3'(u_original.tag1[0]) + 3'(u_original.tag2[0]) + 3'(u_original.tag3[0]);

  always_comb
    if (age == 2'd3) begin
      assert ({u_original.mode, u_original.format_q, u_original.row_q, u_original.row_next_q, u_original.row_after_q,
               u_original.slot_q, u_original.parity_q, u_original.word_q, u_original.phase_q, u_original.address_current,
               u_original.address_previous, u_original.black_mode, u_original.field_pending, u_original.slot_clear_q,
               u_original.slot_clear_slot_q}
              == {u_mutant.mode, u_mutant.format_q, u_mutant.row_q, u_mutant.row_next_q, u_mutant.row_after_q,
                  u_mutant.slot_q, u_mutant.parity_q, u_mutant.word_q, u_mutant.phase_q, u_mutant.address_current,
                  u_mutant.address_previous, u_mutant.black_mode, u_mutant.field_pending, u_mutant.slot_clear_q,
                  u_mutant.slot_clear_slot_q});
      assert ({u_original.coverage_loaded, u_original.coverage_pending, u_original.coverage_shift, u_original.tokens,
               u_original.tag1, u_original.tag2, u_original.tag3}
              == {u_mutant.coverage_loaded, u_mutant.coverage_pending, u_mutant.coverage_shift, u_mutant.tokens,
                  u_mutant.tag1, u_mutant.tag2, u_mutant.tag3});
      assert ({u_original.prefetch_read_index, u_original.prefetch_write_index, u_original.prefetch_count,
               u_original.writeback_head, u_original.writeback_tail, u_original.writeback_count}
              == {u_mutant.prefetch_read_index, u_mutant.prefetch_write_index, u_mutant.prefetch_count,
                  u_mutant.writeback_head, u_mutant.writeback_tail, u_mutant.writeback_count});
      assert (u_original_converter.count == u_mutant_converter.count);
      for (int position = 0; position < 12; position++)
        assert (u_original_converter.buffer[position] == u_mutant_converter.buffer[position]);
      assert (4'(u_original.prefetch_count) + 4'(in_flight) <= 4'd4);
      assert (u_original.prefetch_write_index == u_original.prefetch_read_index + u_original.prefetch_count[1:0]);
      for (int offset = 0; offset < 4; offset++)
        if (3'(offset) < u_original.prefetch_count)
          assert (u_original.prefetch_word[u_original.prefetch_read_index + 2'(offset)]
                  == u_mutant.prefetch_word[u_original.prefetch_read_index + 2'(offset)]);
    end

  // Hold the word that the mutated entry took at the falling edge until the
  // original entry takes it, also while the core gate is closed
  logic entry_one_push;

  assign entry_one_push = u_original.prefetch_push && u_original.prefetch_write_index == 2'd1;

  always_comb
    if (age == 2'd3 && !core_clock && entry_one_push) begin
      assert (u_mutant.g_prefetch[1].entry_clock);
      assert (u_mutant.g_prefetch[1].value == u_original.return_word);
    end

  // Cover prefetch entry 1 written, and later read by the converter
  logic entry_written = 1'b0;

  always_ff @(posedge step_clock)
    if (!rst_n)
      entry_written <= 1'b0;
    else if (u_mutant.g_prefetch[1].entry_clock && u_original.prefetch_count != '0)
      entry_written <= 1'b1;

  always_comb
    if (age == 2'd3)
      cover (entry_written && rst_n && word_pop[0] && u_original.prefetch_read_index == 2'd1);

endmodule
