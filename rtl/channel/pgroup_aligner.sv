// Pixel-group aligner

module pgroup_aligner #(
  parameter int BUFFER_DEPTH = 2
) (
  input  logic         clk_core,
  input  logic         clk_dispatch,
  input  logic         clk_gated,
  input  logic         clk_write,
  input  logic         rst_n,
  input  logic         test_enable,

  // dispatch beats
  input  logic         disp_valid,
  input  logic [63:0]  disp_data,
  input  logic [7:0]   disp_keep,
  input  logic         disp_start,
  input  logic [2:0]   disp_lane,
  input  logic [9:0]   disp_row,
  input  logic         disp_field,
  input  logic [10:0]  disp_offset,

  // channel and reader state
  input  logic         format_720p,
  input  logic         locked,
  input  logic         lock_now,
  input  logic [10:0]  reader_row,
  input  logic [10:0]  reader_row_next,
  input  logic [10:0]  reader_row_after,
  input  logic [9:0]   reader_passed,

  // queue entry
  output logic         entry_push,
  output logic [9:0]   entry_word,
  output logic [1:0]   entry_slot,
  output logic         entry_parity,
  output logic [127:0] entry_data,
  output logic [15:0]  entry_mask,
  output logic         entry_complete,
  output logic         entry_drop,

  // lock and status
  output logic         window_drop,
  output logic         lock_candidate,
  output logic         segment_start,
  output logic         segment_in_window,
  output logic         busy
);

  localparam int BEAT_WIDTH = 97;
  localparam int INDEX_WIDTH = (BUFFER_DEPTH > 1) ? $clog2(BUFFER_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // Reduce a 10-bit row modulo 3
  function automatic logic [1:0] add_mod3(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] row_mod3(input logic [9:0] row);
    logic [1:0] residue;
    logic [1:0] pair;
    residue = 2'd0;
    for (int index = 0; index < 5; index++) begin
      pair = row[2*index +: 2];
      residue = add_mod3(residue, (pair == 2'd3) ? 2'd0 : pair);
    end
    return residue;
  endfunction

  // Register the dispatch port: the valid flag on the free-running clock,
  // the beat on a clock that runs only in the cycles of a beat
  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_start;
  logic [2:0]  in_lane;
  logic [9:0]  in_row;
  logic        in_field;
  logic [9:0]  in_half_offset;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk_dispatch) begin
    in_data <= disp_data;
    in_keep <= disp_keep;
    in_start <= disp_start;
    in_lane <= disp_lane;
    in_row <= disp_row;
    in_field <= disp_field;
    in_half_offset <= disp_offset[10:1];
  end

  // Skip beats that make no entry and start no segment
  logic                  in_useful;
  logic [BEAT_WIDTH-1:0] in_beat;

  assign in_useful = in_valid & (in_start | (|in_keep));
  assign in_beat = {in_data, in_keep, in_start, in_lane, in_row, in_field, in_half_offset};

  // Buffer beats that wait behind a two-entry beat
  logic [BEAT_WIDTH-1:0]  buffer_beat [BUFFER_DEPTH];
  logic [INDEX_WIDTH-1:0] buffer_read_index;
  logic [INDEX_WIDTH-1:0] buffer_write_index;
  logic [COUNT_WIDTH-1:0] buffer_count;
  logic                   buffer_empty;
  logic                   buffer_push;
  logic                   buffer_pop;
  logic                   tail_done;

  assign buffer_empty = (buffer_count == '0);

  // Select the beat being split
  logic [BEAT_WIDTH-1:0] current_beat;
  logic                  current_valid;
  logic [63:0]           current_data;
  logic [7:0]            current_keep;
  logic                  current_start;
  logic [2:0]            current_lane;
  logic [9:0]            current_row;
  logic                  current_field;
  logic [9:0]            half_offset;

  assign current_beat = buffer_empty ? in_beat : buffer_beat[buffer_read_index];
  assign current_valid = !buffer_empty | in_useful;
  assign {current_data, current_keep, current_start, current_lane, current_row, current_field, half_offset} = current_beat;

  // Split into the tail of the old segment and the head of the new one
  logic [7:0] lanes_below;
  logic [7:0] tail_mask;
  logic       two_parts;
  logic       part_is_tail;
  logic       part_new;
  logic [7:0] part_mask;
  logic [2:0] part_first_lane;
  logic       part_credit;
  logic       beat_done;

  assign lanes_below = (8'd1 << current_lane) - 8'd1;
  assign tail_mask = current_keep & lanes_below;
  assign two_parts = current_start & (|tail_mask);
  assign part_is_tail = two_parts & !tail_done;
  assign part_new = current_start & !part_is_tail;
  assign part_mask = part_is_tail ? tail_mask : (current_start ? (current_keep & ~lanes_below) : current_keep);
  assign part_first_lane = part_new ? current_lane : 3'd0;
  assign part_credit = part_is_tail | (|current_keep);
  assign beat_done = current_valid & !part_is_tail;

  // Advance the beat buffer
  assign buffer_pop = !buffer_empty & beat_done;
  assign buffer_push = in_useful & !(buffer_empty & beat_done);

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read_index <= '0;
      buffer_write_index <= '0;
      buffer_count <= '0;
      tail_done <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_write_index <= (buffer_write_index == INDEX_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : buffer_write_index + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read_index <= (buffer_read_index == INDEX_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : buffer_read_index + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_WIDTH'(buffer_push) - COUNT_WIDTH'(buffer_pop);
      if (current_valid) begin
        tail_done <= part_is_tail;
      end
    end
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk_gated),
      .enable      (buffer_push & (buffer_write_index == INDEX_WIDTH'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    logic [BEAT_WIDTH-1:0] beat;

    always_ff @(posedge entry_clock) begin
      beat <= in_beat;
    end

    assign buffer_beat[entry] = beat;
  end

  // Decode the start of a new segment
  logic [12:0] start_byte;
  logic [9:0]  start_word_ahead;
  logic [10:0] start_row;
  logic        start_in_range;
  logic [1:0]  start_slot;

  assign start_byte = {1'b0, half_offset, 2'b00} + {3'b000, half_offset};
  assign start_word_ahead = 10'(({1'b0, half_offset, 2'b00} + {3'b000, half_offset} + 13'd8) >> 3);
  assign start_row = {1'b0, current_row} + ((current_field & !format_720p) ? 11'd540 : 11'd0);
  assign start_in_range = format_720p ? (!current_field & (current_row < 10'd720)) : (current_row < 10'd540);
  assign start_slot = row_mod3(current_row);

  // Track the running position of the segment
  logic        segment_valid;
  logic        segment_in_range;
  logic [10:0] segment_row;
  logic [1:0]  segment_slot;
  logic        segment_parity;
  logic [9:0]  segment_word;
  logic        segment_overflow;
  logic [2:0]  segment_byte;

  logic [9:0]  part_word;
  logic [9:0]  part_word_ahead;
  logic        part_overflow;
  logic        part_overflow_ahead;
  logic [2:0]  part_byte;
  logic [3:0]  part_count;
  logic [3:0]  part_end;
  logic [3:0]  part_shift;

  assign part_word = part_new ? start_byte[12:3] : segment_word;
  assign part_word_ahead = part_new ? start_word_ahead : segment_word + 10'd1;
  assign part_overflow = part_new ? 1'b0 : segment_overflow;
  assign part_overflow_ahead = part_new ? 1'b0 : (segment_overflow | (&segment_word));
  assign part_byte = part_new ? start_byte[2:0] : segment_byte;
  assign part_count = 4'($countones(part_mask));
  assign part_end = {1'b0, part_byte} + part_count;
  assign part_shift = {1'b0, part_byte} - {1'b0, part_first_lane};

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_in_range <= 1'b0;
      segment_row <= '0;
      segment_slot <= '0;
      segment_parity <= 1'b0;
      segment_word <= '0;
      segment_overflow <= 1'b0;
      segment_byte <= '0;
    end else if (current_valid) begin
      if (part_new) begin
        segment_valid <= 1'b1;
        segment_in_range <= start_in_range;
        segment_row <= start_row;
        segment_slot <= start_slot;
        segment_parity <= current_row[0];
      end
      segment_word <= part_end[3] ? part_word_ahead : part_word;
      segment_overflow <= part_end[3] ? part_overflow_ahead : part_overflow;
      segment_byte <= part_end[2:0];
    end
  end

  // Register the part for the window stage
  logic        part_valid;
  logic        part_has_credit;
  logic        part_starts;
  logic        part_lock_row;
  logic        part_segment_valid;
  logic        part_in_range;
  logic [10:0] part_row;
  logic [1:0]  part_slot;
  logic        part_parity;
  logic [9:0]  held_word;
  logic [9:0]  held_word_ahead;
  logic        held_overflow;
  logic        held_overflow_ahead;
  logic [2:0]  held_byte;
  logic [3:0]  held_end;
  logic [3:0]  held_shift;
  logic [7:0]  held_mask;
  logic [63:0] held_data;

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= current_valid;
    end
  end

  always_ff @(posedge clk_write) begin
    part_has_credit <= part_credit;
    part_starts <= part_new;
    part_lock_row <= part_new & !current_field & (current_row == 10'd0);
    part_segment_valid <= part_new | segment_valid;
    part_in_range <= part_new ? start_in_range : segment_in_range;
    part_row <= part_new ? start_row : segment_row;
    part_slot <= part_new ? start_slot : segment_slot;
    part_parity <= part_new ? current_row[0] : segment_parity;
    held_word <= part_word;
    held_word_ahead <= part_word_ahead;
    held_overflow <= part_overflow;
    held_overflow_ahead <= part_overflow_ahead;
    held_byte <= part_byte;
    held_end <= part_end;
    held_shift <= part_shift;
    held_mask <= part_mask;
    held_data <= current_data;
  end

  // Rotate the lanes to their line bytes
  logic [127:0] rotated_data;
  logic [15:0]  rotated_mask;
  logic [255:0] doubled_data;
  logic [31:0]  doubled_mask;

  assign doubled_data = {64'd0, held_data, 64'd0, held_data};
  assign doubled_mask = {8'd0, held_mask, 8'd0, held_mask};
  assign rotated_data = doubled_data[(16 - held_shift) * 8 +: 128];
  assign rotated_mask = doubled_mask[(16 - held_shift) +: 16];

  // Drop bytes beyond the end of the line
  logic [9:0] line_words;
  logic       word0_in_line;
  logic       word1_in_line;
  logic [7:0] mask0;
  logic [7:0] mask1;
  logic       has_bytes;

  assign line_words = format_720p ? 10'(depkt_pkg::WORDS_720) : 10'(depkt_pkg::WORDS_1080);
  assign word0_in_line = !held_overflow & (held_word < line_words);
  assign word1_in_line = !held_overflow_ahead & (held_word_ahead < line_words);
  assign mask0 = rotated_mask[7:0] & {8{word0_in_line}};
  assign mask1 = rotated_mask[15:8] & {8{word1_in_line}};
  assign has_bytes = |{mask1, mask0};

  // Apply the write window
  logic [9:0] last_word;
  logic       passed_last;
  logic       row_is_current;
  logic       row_is_next;
  logic       row_is_after;
  logic       row_in_window;
  logic       entry_in_window;
  logic       write;

  assign last_word = (|mask1) ? held_word_ahead : held_word;
  assign passed_last = last_word < reader_passed;
  assign row_is_current = (part_row == reader_row);
  assign row_is_next = (part_row == reader_row_next);
  assign row_is_after = (part_row == reader_row_after);
  assign row_in_window = part_segment_valid & part_in_range & (row_is_current | row_is_next | row_is_after);
  assign entry_in_window = part_segment_valid & part_in_range & (row_is_current | row_is_next | (row_is_after & passed_last));
  assign write = part_valid & has_bytes & ((locked & entry_in_window) | lock_now);

  // Track bytes written in one run for the coverage bit
  logic        chain_valid;
  logic [10:0] chain_row;
  logic [9:0]  chain_word;
  logic [2:0]  chain_byte;
  logic [9:0]  chain_first_word;
  logic        chain_first_plus;

  logic        continues;
  logic [9:0]  first_word;
  logic        first_plus;
  logic        word0_covered;
  logic [9:0]  end_word;

  assign continues = chain_valid & (chain_row == part_row) & (chain_word == held_word) & (chain_byte == held_byte);
  assign first_word = continues ? chain_first_word : held_word;
  assign first_plus = continues ? chain_first_plus : (held_byte != 3'd0);
  assign word0_covered = first_plus ? (held_word > first_word) : (held_word >= first_word);
  assign end_word = held_end[3] ? held_word_ahead : held_word;

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_row <= '0;
      chain_word <= '0;
      chain_byte <= '0;
      chain_first_word <= '0;
      chain_first_plus <= 1'b0;
    end else if (part_valid) begin
      if (!part_segment_valid) begin
        chain_valid <= 1'b0;
      end else if (held_mask != 8'd0) begin
        chain_valid <= 1'b1;
        chain_row <= part_row;
        chain_word <= end_word;
        chain_byte <= held_end[2:0];
        chain_first_word <= write ? first_word : end_word;
        chain_first_plus <= write ? first_plus : (held_end[2:0] != 3'd0);
      end
    end
  end

  // Drive the queue entry and the credit of a dropped part
  assign entry_push = write;
  assign entry_word = held_word;
  assign entry_slot = part_slot;
  assign entry_parity = part_parity;
  assign entry_data = rotated_data;
  assign entry_mask = {mask1, mask0};
  assign entry_complete = held_end[3] & word0_in_line & word0_covered;
  assign entry_drop = part_valid & part_has_credit & !write;

  // Report segment starts and window drops
  assign window_drop = locked & part_valid & part_has_credit & has_bytes & !entry_in_window;
  assign lock_candidate = part_valid & part_starts & part_lock_row;
  assign segment_start = part_valid & part_starts;
  assign segment_in_window = row_in_window;
  assign busy = in_valid | !buffer_empty | part_valid;

  // Ignore bit 0 of the offset, which is even in every legal segment
  logic unused_offset_bit;

  assign unused_offset_bit = disp_offset[0];

  // Check the beat buffer
  assert property (@(posedge clk_write)
    !(buffer_push & !buffer_pop & (buffer_count == COUNT_WIDTH'(BUFFER_DEPTH))));

endmodule
