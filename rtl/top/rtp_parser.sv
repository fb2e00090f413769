// RTP and RFC 4175 header parser

module rtp_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_keep,
  input  logic        word_last,
  input  logic [1:0]  word_tag,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_keep,
  output logic        beat_start,
  output logic [2:0]  beat_lane,
  output logic [9:0]  beat_row,
  output logic        beat_field,
  output logic [10:0] beat_offset,
  output logic [1:0]  beat_tag,
  output logic        beat_double,

  output logic [3:0]  seq_hit,
  output logic [31:0] seq_number,

  output logic [3:0]  end_hit,
  output logic        end_malformed,

  output logic        busy
);

  // Check a segment length (a multiple of 5, at least 10)
  function automatic logic length_bad(input logic [15:0] length);
    logic [5:0] nibble_sum;
    logic [4:0] folded;
    logic [3:0] residue;
    nibble_sum = 6'(length[3:0]) + 6'(length[7:4]) + 6'(length[11:8]) + 6'(length[15:12]);
    folded = 5'(nibble_sum[3:0]) + 5'(nibble_sum[5:4]);
    residue = folded[3:0] + 4'(folded[4]);
    length_bad = (length < 16'd10) ||
                 !(residue == 4'd0 || residue == 4'd5 || residue == 4'd10 || residue == 4'd15);
  endfunction

  // Send rows and offsets beyond the port width as out of range
  function automatic logic [9:0] row_limit(input logic [14:0] row);
    row_limit = (row[14:10] != 5'd0) ? 10'h3FF : row[9:0];
  endfunction

  function automatic logic [10:0] offset_limit(input logic [14:0] offset);
    offset_limit = (offset[14:11] != 4'd0) ? 11'h7FE : offset[10:0];
  endfunction

  logic [7:0]  bytes [8];

  logic [2:0]  word_index;
  logic        in_payload;
  logic        start_pending;
  logic        finished;
  logic        faulted;
  logic        has_header1;
  logic        has_header2;
  logic [15:0] seq_low;
  logic        length0_bad;
  logic        length1_bad;
  logic [15:0] length_rest1;
  logic [15:0] length_rest2;
  logic [9:0]  header_row [3];
  logic        header_field [3];
  logic [10:0] header_offset [3];
  logic [1:0]  segment;
  logic [16:0] remaining;

  logic        consume;
  logic        keep_full;
  logic        keep_contiguous;
  logic        keep_fault;
  logic        at_word0;
  logic        at_word1;
  logic        at_word2;
  logic        at_word3;
  logic        vxcc_ok;
  logic        continue0;
  logic        continue1;
  logic        header0_fault;
  logic        header1_fault;
  logic        header2_fault;
  logic        extra_header_word;
  logic        start_first;
  logic        payload_word;
  logic        start_at_lane;
  logic [2:0]  first_lane;
  logic        remaining_le8;
  logic        has_next;
  logic        segment_ends;
  logic        mid_start;
  logic        next_starts_word;
  logic        finishing;
  logic        fault_now;
  logic        drop;
  logic [2:0]  low_lane;
  logic [2:0]  high_lane;
  logic [7:0]  lane_mask;
  logic [7:0]  payload_keep;
  logic [2:0]  new_lane;
  logic        start_here;
  logic [1:0]  new_segment;
  logic [9:0]  new_row;
  logic        new_field;
  logic [10:0] new_offset;
  logic [15:0] length_next;
  logic [16:0] remaining_step;
  logic        complete_here;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_bytes
    assign bytes[lane] = word_data[8*lane +: 8];
  end

  assign word_ready = ~beat_valid | beat_ready;
  assign consume = word_valid & word_ready;

  // Check the byte enables
  assign keep_full = word_keep == 8'hFF;
  assign keep_contiguous = ((word_keep + 8'd1) & word_keep) == 8'd0;
  assign keep_fault = word_last ? ~keep_contiguous : ~keep_full;

  // Decode the header words
  assign at_word0 = word_index == 3'd0;
  assign at_word1 = word_index == 3'd1;
  assign at_word2 = word_index == 3'd2;
  assign at_word3 = word_index == 3'd3;

  assign vxcc_ok = bytes[0][7:6] == 2'd2 && !bytes[0][4] && bytes[0][3:0] == 4'd0;
  assign continue0 = bytes[2][7];
  assign continue1 = bytes[0][7];

  assign header0_fault = length0_bad | bytes[3][0];
  assign header1_fault = length1_bad | bytes[1][0];
  assign header2_fault = length_bad({bytes[2], bytes[3]}) | bytes[7][0] | bytes[6][7];

  assign fault_now = keep_fault
                   | (at_word0 & ~vxcc_ok)
                   | (at_word2 & header0_fault)
                   | (at_word3 & has_header1 & (header1_fault | (continue1 & header2_fault)));

  assign extra_header_word = (at_word2 & continue0) | (at_word3 & has_header1 & continue1);
  assign start_first = (at_word2 & ~continue0) | (at_word3 & has_header1 & ~continue1);
  assign first_lane = at_word2 ? 3'd4 : 3'd2;

  // Place segment bytes in this word
  assign payload_word = in_payload | start_first;
  assign start_at_lane = start_first | (in_payload & start_pending);
  assign remaining_le8 = remaining <= 17'd8;
  assign has_next = (segment == 2'd0) ? has_header1 : (segment == 2'd1) & has_header2;
  assign segment_ends = payload_word & remaining_le8;
  assign mid_start = segment_ends & has_next & ~remaining[3];
  assign next_starts_word = segment_ends & has_next & remaining[3];
  assign finishing = segment_ends & ~has_next;
  assign drop = faulted | finished | fault_now;

  assign low_lane = start_first ? first_lane : 3'd0;
  assign high_lane = finishing ? remaining[2:0] - 3'd1 : 3'd7;

  assign lane_mask = (8'hFF << low_lane) & (8'hFF >> (3'd7 - high_lane));

  assign payload_keep = (payload_word & ~drop) ? (lane_mask & word_keep) : 8'd0;

  // Describe a segment that starts here
  assign new_lane = start_at_lane ? low_lane : remaining[2:0];
  assign start_here = (start_at_lane | mid_start) & ~drop & word_keep[new_lane];
  assign new_segment = start_at_lane ? segment : segment + 2'd1;

  always_comb begin
    if (at_word2) begin
      new_row = row_limit({bytes[0][6:0], bytes[1]});
      new_field = bytes[0][7];
      new_offset = offset_limit({bytes[2][6:0], bytes[3]});
    end else if (new_segment == 2'd1) begin
      new_row = header_row[1];
      new_field = header_field[1];
      new_offset = header_offset[1];
    end else if (new_segment == 2'd2) begin
      new_row = header_row[2];
      new_field = header_field[2];
      new_offset = header_offset[2];
    end else begin
      new_row = header_row[0];
      new_field = header_field[0];
      new_offset = header_offset[0];
    end
  end

  // Step the byte count to the end of the current segment
  assign length_next = (segment == 2'd0) ? length_rest1 : length_rest2;

  always_comb begin
    if (extra_header_word) begin
      remaining_step = remaining - 17'd2;
    end else if (segment_ends & has_next) begin
      remaining_step = remaining + {1'b0, length_next};
    end else begin
      remaining_step = remaining - 17'd8;
    end
  end

  assign complete_here = finishing & word_keep[high_lane];

  // Parser state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index    <= '0;
      in_payload    <= 1'b0;
      start_pending <= 1'b0;
      finished      <= 1'b0;
      faulted       <= 1'b0;
      has_header1   <= 1'b0;
      has_header2   <= 1'b0;
      seq_low       <= '0;
      length0_bad   <= 1'b0;
      length1_bad   <= 1'b0;
      length_rest1  <= '0;
      length_rest2  <= '0;
      segment       <= '0;
      remaining     <= '0;
      for (int i = 0; i < 3; i++) begin
        header_row[i]    <= '0;
        header_field[i]  <= 1'b0;
        header_offset[i] <= '0;
      end
    end else if (consume) begin
      if (word_last) begin
        word_index    <= '0;
        in_payload    <= 1'b0;
        start_pending <= 1'b0;
        finished      <= 1'b0;
        faulted       <= 1'b0;
        has_header1   <= 1'b0;
        has_header2   <= 1'b0;
        segment       <= '0;
      end else begin
        if (word_index != 3'd4) begin
          word_index <= word_index + 3'd1;
        end
        in_payload    <= in_payload | start_first | (at_word3 & has_header1 & continue1);
        start_pending <= next_starts_word | (at_word3 & has_header1 & continue1);
        finished      <= finished | finishing;
        faulted       <= faulted | fault_now;
        if (segment_ends & has_next) begin
          segment <= segment + 2'd1;
        end

        if (at_word1) begin
          remaining <= {1'b0, bytes[6], bytes[7]} + 17'd4;
        end else begin
          remaining <= remaining_step;
        end

        if (at_word0) begin
          seq_low <= {bytes[2], bytes[3]};
        end

        if (at_word1) begin
          length0_bad <= length_bad({bytes[6], bytes[7]});
        end

        if (at_word2) begin
          has_header1      <= continue0;
          header_row[0]    <= row_limit({bytes[0][6:0], bytes[1]});
          header_field[0]  <= bytes[0][7];
          header_offset[0] <= offset_limit({bytes[2][6:0], bytes[3]});
          length1_bad      <= length_bad({bytes[4], bytes[5]});
          length_rest1     <= {bytes[4], bytes[5]} - 16'd8;
          header_row[1]    <= row_limit({bytes[6][6:0], bytes[7]});
          header_field[1]  <= bytes[6][7];
        end

        if (at_word3 & has_header1) begin
          has_header2      <= continue1;
          header_offset[1] <= offset_limit({bytes[0][6:0], bytes[1]});
          length_rest2     <= {bytes[2], bytes[3]} - 16'd8;
          header_row[2]    <= row_limit({bytes[4][6:0], bytes[5]});
          header_field[2]  <= bytes[4][7];
          header_offset[2] <= offset_limit({bytes[6][6:0], bytes[7]});
        end
      end
    end
  end

  // Payload beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_data   <= '0;
      beat_keep   <= '0;
      beat_start  <= 1'b0;
      beat_lane   <= '0;
      beat_row    <= '0;
      beat_field  <= 1'b0;
      beat_offset <= '0;
      beat_tag    <= '0;
      beat_double <= 1'b0;
    end else if (consume) begin
      beat_valid  <= payload_keep != 8'd0;
      beat_data   <= word_data;
      beat_keep   <= payload_keep;
      beat_start  <= start_here;
      beat_lane   <= new_lane;
      beat_row    <= new_row;
      beat_field  <= new_field;
      beat_offset <= new_offset;
      beat_tag    <= word_tag;
      beat_double <= mid_start & start_here;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // Sequence and end-of-datagram events, one bit per channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_hit       <= '0;
      seq_number    <= '0;
      end_hit       <= '0;
      end_malformed <= 1'b0;
    end else begin
      seq_hit <= (consume & at_word1 & ~faulted & keep_full) ? 4'd1 << word_tag : 4'd0;
      end_hit <= (consume & word_last) ? 4'd1 << word_tag : 4'd0;
      if (consume) begin
        seq_number    <= {bytes[4], bytes[5], seq_low};
        end_malformed <= faulted | fault_now | ~(finished | complete_here);
      end
    end
  end

  assign busy = beat_valid | (seq_hit != 4'd0) | (end_hit != 4'd0);

endmodule
