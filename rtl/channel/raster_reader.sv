// Raster reader

module raster_reader (
  input  logic         clk_core,
  input  logic         clk_read,
  input  logic         rst_n,
  input  logic         test_enable,

  // lock control
  input  logic         clear,
  input  logic         lock_now,
  input  logic         format_720p,
  input  logic         field_start,

  // position for the write window
  output logic [10:0]  row,
  output logic [10:0]  row_next,
  output logic [10:0]  row_after,
  output logic [9:0]   passed,
  output logic [1:0]   stale_slot,
  output logic         stale_parity,

  // coverage store
  output logic         coverage_request,
  output logic [1:0]   coverage_slot,
  output logic [3:0]   coverage_group,
  input  logic         coverage_grant,
  input  logic         coverage_valid,
  input  logic [63:0]  coverage_data,
  output logic         slot_clear_start,
  output logic [1:0]   slot_clear_slot,

  // line banks
  output logic         request_valid,
  output logic [1:0]   request_bank,
  output logic [8:0]   request_address,
  output logic         request_write,
  output logic [63:0]  request_data,
  output logic         urgent,
  input  logic         request_grant,
  input  logic [255:0] read_data,

  // words to the converter
  output logic         word_valid,
  output logic [63:0]  word_data,
  input  logic         word_pop,

  // status
  output logic         concealed
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_HOLD = 2'd1;
  localparam logic [1:0] MODE_RUN = 2'd2;

  localparam int PREFETCH_DEPTH = 4;
  localparam int LOW_MARK = 2;
  localparam int TAG_WIDTH = 17;

  // Build a black word from the pattern 80 04 08 00 40
  function automatic logic [63:0] black_word(input logic [2:0] phase);
    logic [7:0] pattern [5];
    logic [63:0] word;
    pattern[0] = 8'h80;
    pattern[1] = 8'h04;
    pattern[2] = 8'h08;
    pattern[3] = 8'h00;
    pattern[4] = 8'h40;
    for (int lane = 0; lane < 8; lane++) begin
      word[8*lane +: 8] = pattern[(32'(phase) + lane) % 5];
    end
    return word;
  endfunction

  function automatic logic [8:0] slot_base(input logic [1:0] slot);
    return (slot == 2'd2) ? 9'(2 * depkt_pkg::SLOT_STRIDE) : ((slot == 2'd1) ? 9'(depkt_pkg::SLOT_STRIDE) : 9'd0);
  endfunction

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] slot_before(input logic [1:0] slot);
    return (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  endfunction

  // Hold the reader position
  logic [1:0]  mode;
  logic        format_q;
  logic [10:0] row_q;
  logic [10:0] row_next_q;
  logic [10:0] row_after_q;
  logic [1:0]  slot_q;
  logic        parity_q;
  logic [9:0]  word_q;
  logic [2:0]  phase_q;
  logic [8:0]  address_current;
  logic [8:0]  address_previous;
  logic        black_mode;
  logic        field_pending;
  logic        slot_clear_q;
  logic [1:0]  slot_clear_slot_q;

  // Hold the coverage of the current 64-word group
  logic        coverage_loaded;
  logic        coverage_pending;
  logic [63:0] coverage_shift;

  // Track concealment tokens and return tags
  logic [1:0]           tokens;
  logic [TAG_WIDTH-1:0] tag1;
  logic [TAG_WIDTH-1:0] tag2;
  logic [TAG_WIDTH-1:0] tag3;

  // Hold the prefetch and write-back buffers
  logic [63:0] prefetch_word [PREFETCH_DEPTH];
  logic [1:0]  prefetch_read_index;
  logic [1:0]  prefetch_write_index;
  logic [2:0]  prefetch_count;
  logic [74:0] writeback_head;
  logic [74:0] writeback_tail;
  logic [1:0]  writeback_count;

  // Decode line and field ends
  logic [9:0]  line_words;
  logic        last_word;
  logic        last_row_of_field;
  logic [10:0] frame_rows;

  assign line_words = format_q ? 10'(depkt_pkg::WORDS_720) : 10'(depkt_pkg::WORDS_1080);
  assign frame_rows = format_q ? 11'(depkt_pkg::ROWS_720) : 11'(depkt_pkg::ROWS_1080);
  assign last_word = (word_q == line_words - 10'd1);
  assign last_row_of_field = format_q ? (row_q == 11'd719) : ((row_q == 11'd539) | (row_q == 11'd1079));

  // Choose the next bank request
  logic [2:0] in_flight;
  logic [2:0] occupancy;
  logic       covered;
  logic       word_possible;
  logic       word_black;
  logic       writeback_pending;
  logic       word_issue;
  logic       writeback_done;
  logic [1:0]  writeback_bank;
  logic [8:0]  writeback_address;
  logic [63:0] writeback_data;

  assign in_flight = 3'(tag1[0]) + 3'(tag2[0]) + 3'(tag3[0]);
  assign occupancy = prefetch_count + in_flight;
  assign covered = coverage_shift[0];
  assign word_possible = (mode == MODE_RUN) & coverage_loaded & (occupancy < 3'(PREFETCH_DEPTH)) & (covered | (tokens != 2'd0));
  assign word_black = !covered & black_mode;
  assign writeback_pending = (writeback_count != 2'd0);
  assign {writeback_bank, writeback_address, writeback_data} = writeback_head;

  assign request_valid = writeback_pending | (word_possible & !word_black);
  assign request_write = writeback_pending;
  assign request_bank = writeback_pending ? writeback_bank : word_q[1:0];
  assign request_address = writeback_pending ? writeback_address : (covered ? address_current : address_previous);
  assign request_data = writeback_data;
  assign urgent = (mode == MODE_RUN) & (occupancy < 3'(LOW_MARK));

  assign word_issue = word_possible & (word_black | (!writeback_pending & request_grant));
  assign writeback_done = writeback_pending & request_grant;
  assign concealed = word_issue & !covered;

  // Enter the next row, or the first row of the next field
  logic row_end;
  logic enter_row;
  logic field_ready;

  assign row_end = word_issue & last_word;
  assign field_ready = field_start | field_pending;
  assign enter_row = (row_end & (!last_row_of_field | field_ready)) | ((mode == MODE_HOLD) & field_ready);

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      format_q <= 1'b0;
      row_q <= '0;
      row_next_q <= '0;
      row_after_q <= '0;
      slot_q <= '0;
      parity_q <= 1'b0;
      word_q <= '0;
      phase_q <= '0;
      address_current <= '0;
      address_previous <= '0;
      black_mode <= 1'b0;
      field_pending <= 1'b0;
      slot_clear_q <= 1'b0;
      slot_clear_slot_q <= '0;
    end else if (lock_now) begin
      mode <= MODE_HOLD;
      format_q <= format_720p;
      row_q <= format_720p ? 11'(depkt_pkg::ROWS_720 - 1) : 11'(depkt_pkg::ROWS_1080 - 1);
      row_next_q <= 11'd0;
      row_after_q <= 11'd1;
      slot_q <= 2'd2;
      parity_q <= 1'b1;
      black_mode <= 1'b1;
      field_pending <= 1'b0;
      slot_clear_q <= 1'b0;
    end else if (clear) begin
      mode <= MODE_IDLE;
      field_pending <= 1'b0;
      slot_clear_q <= 1'b0;
    end else begin
      slot_clear_q <= enter_row;
      if (enter_row) begin
        mode <= MODE_RUN;
        row_q <= row_next_q;
        row_next_q <= row_after_q;
        row_after_q <= (row_after_q == frame_rows - 11'd1) ? 11'd0 : row_after_q + 11'd1;
        slot_q <= slot_after(slot_q);
        parity_q <= !parity_q;
        word_q <= '0;
        phase_q <= '0;
        address_current <= slot_base(slot_after(slot_q));
        address_previous <= slot_base(slot_q);
        slot_clear_slot_q <= slot_q;
        field_pending <= 1'b0;
      end else begin
        if (row_end) begin
          mode <= MODE_HOLD;
        end
        if (word_issue) begin
          word_q <= word_q + 10'd1;
          phase_q <= (phase_q >= 3'd2) ? phase_q - 3'd2 : phase_q + 3'd3;
          if (word_q[1:0] == 2'd3) begin
            address_current <= address_current + 9'd1;
            address_previous <= address_previous + 9'd1;
          end
        end
        if (field_start) begin
          field_pending <= 1'b1;
        end
      end
      if (row_end) begin
        black_mode <= 1'b0;
      end
    end
  end

  // Read each coverage word before the words it covers
  logic coverage_clock;

  assign coverage_request = (mode == MODE_RUN) & !coverage_loaded & !coverage_pending;
  assign coverage_slot = slot_q;
  assign coverage_group = word_q[9:6];

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      coverage_loaded <= 1'b0;
      coverage_pending <= 1'b0;
    end else if (clear | lock_now | enter_row) begin
      coverage_loaded <= 1'b0;
      coverage_pending <= 1'b0;
    end else if (coverage_valid & coverage_pending) begin
      coverage_loaded <= 1'b1;
      coverage_pending <= 1'b0;
    end else begin
      if (coverage_request & coverage_grant) begin
        coverage_pending <= 1'b1;
      end
      if (word_issue & (word_q[5:0] == 6'd63)) begin
        coverage_loaded <= 1'b0;
      end
    end
  end

  clock_gate u_coverage_gate (
    .clk         (clk_core),
    .enable      ((coverage_valid & coverage_pending) | word_issue),
    .test_enable (test_enable),
    .gated_clk   (coverage_clock)
  );

  always_ff @(posedge coverage_clock) begin
    coverage_shift <= (coverage_valid & coverage_pending) ? coverage_data : {1'b0, coverage_shift[63:1]};
  end

  // Follow each word through the bank read
  logic [TAG_WIDTH-1:0] issue_tag;
  logic                 tag3_valid;
  logic [1:0]           tag3_bank;
  logic                 tag3_black;
  logic [2:0]           tag3_phase;
  logic                 tag3_conceal;
  logic [8:0]           tag3_address;
  logic [63:0]          return_word;

  assign issue_tag = {address_current, !covered, phase_q, word_black, word_q[1:0], word_issue};
  assign {tag3_address, tag3_conceal, tag3_phase, tag3_black, tag3_bank, tag3_valid} = tag3;
  assign return_word = tag3_black ? black_word(tag3_phase) : read_data[64*tag3_bank +: 64];

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      tokens <= 2'd2;
    end else if (clear) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      tokens <= 2'd2;
    end else begin
      tag1 <= issue_tag;
      tag2 <= tag1;
      tag3 <= tag2;
      tokens <= tokens - 2'(word_issue & !covered) + 2'(writeback_done);
    end
  end

  // Queue returned words for the converter
  logic prefetch_push;

  assign prefetch_push = tag3_valid;
  assign word_valid = (prefetch_count != 3'd0);
  assign word_data = prefetch_word[prefetch_read_index];

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_read_index <= '0;
      prefetch_write_index <= '0;
      prefetch_count <= '0;
    end else if (clear) begin
      prefetch_read_index <= '0;
      prefetch_write_index <= '0;
      prefetch_count <= '0;
    end else begin
      if (prefetch_push) begin
        prefetch_write_index <= prefetch_write_index + 2'd1;
      end
      if (word_pop) begin
        prefetch_read_index <= prefetch_read_index + 2'd1;
      end
      prefetch_count <= prefetch_count + 3'(prefetch_push) - 3'(word_pop);
    end
  end

  for (genvar entry = 0; entry < PREFETCH_DEPTH; entry++) begin : g_prefetch
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (prefetch_push & (prefetch_write_index == 2'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    logic [63:0] value;

    always_ff @(posedge entry_clock) begin
      value <= return_word;
    end

    assign prefetch_word[entry] = value;
  end

  // Write each concealed word back into the current row
  logic        writeback_push;
  logic        head_load;
  logic        tail_load;
  logic [74:0] writeback_word;
  logic        head_clock;
  logic        tail_clock;

  assign writeback_push = tag3_valid & tag3_conceal;
  assign writeback_word = {tag3_bank, tag3_address, return_word};
  assign head_load = (writeback_done & (writeback_count == 2'd2)) | (writeback_push & ((writeback_count == 2'd0) | ((writeback_count == 2'd1) & writeback_done)));
  assign tail_load = writeback_push & ((writeback_count == 2'd2) | ((writeback_count == 2'd1) & !writeback_done));

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      writeback_count <= '0;
    end else if (clear) begin
      writeback_count <= '0;
    end else begin
      writeback_count <= writeback_count + 2'(writeback_push) - 2'(writeback_done);
    end
  end

  clock_gate u_writeback_head_gate (
    .clk         (clk_core),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  clock_gate u_writeback_tail_gate (
    .clk         (clk_core),
    .enable      (tail_load),
    .test_enable (test_enable),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    writeback_head <= (writeback_count == 2'd2) ? writeback_tail : writeback_word;
  end

  always_ff @(posedge tail_clock) begin
    writeback_tail <= writeback_word;
  end

  // Report the position to the aligner and coverage store
  assign row = row_q;
  assign row_next = row_next_q;
  assign row_after = row_after_q;
  assign passed = (mode == MODE_HOLD) ? 10'h3FF : word_q;
  assign stale_slot = slot_before(slot_q);
  assign stale_parity = !parity_q;
  assign slot_clear_start = slot_clear_q;
  assign slot_clear_slot = slot_clear_slot_q;

  // Check buffer bounds
  assert property (@(posedge clk_read)
    !(prefetch_push & !word_pop & (prefetch_count == 3'(PREFETCH_DEPTH))));

  assert property (@(posedge clk_read)
    !(writeback_push & !writeback_done & (writeback_count == 2'd2)));

  assert property (@(posedge clk_read)
    !(word_pop & (prefetch_count == 3'd0)));

endmodule
