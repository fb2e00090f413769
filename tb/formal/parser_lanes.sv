// Parser beat lanes, formal wrapper

module parser_lanes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_keep,
  input  logic        word_last,
  input  logic [1:0]  word_tag,
  input  logic        beat_ready
);

  logic        word_ready;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_start;
  logic [2:0]  beat_lane;
  logic [9:0]  beat_row;
  logic        beat_field;
  logic [10:0] beat_offset;
  logic [1:0]  beat_tag;
  logic        beat_double;
  logic [3:0]  seq_hit;
  logic [31:0] seq_number;
  logic [3:0]  end_hit;
  logic        end_malformed;
  logic        busy;

  rtp_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_keep     (word_keep),
    .word_last     (word_last),
    .word_tag      (word_tag),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_start    (beat_start),
    .beat_lane     (beat_lane),
    .beat_row      (beat_row),
    .beat_field    (beat_field),
    .beat_offset   (beat_offset),
    .beat_tag      (beat_tag),
    .beat_double   (beat_double),
    .seq_hit       (seq_hit),
    .seq_number    (seq_number),
    .end_hit       (end_hit),
    .end_malformed (end_malformed),
    .busy          (busy)
  );

  // Start from reset and hold it released
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    assume (rst_n == started);

  // Keep tdest for the whole datagram, as the ingress stream does
  logic       in_datagram = 1'b0;
  logic [1:0] held_tag = '0;

  always_ff @(posedge clk)
    if (rst_n && word_valid && word_ready) begin
      in_datagram <= !word_last;
      held_tag <= word_tag;
    end

  always_comb
    if (in_datagram && word_valid)
      assume (word_tag == held_tag);

  // Note the channels that have seen a segment start since reset
  logic [3:0] segment_seen = '0;

  always_ff @(posedge clk)
    if (rst_n && beat_valid && beat_start)
      segment_seen[beat_tag] <= 1'b1;

  // Check lane 0 of every beat that continues a segment, and that no such beat comes before a start
  always_comb
    if (rst_n && beat_valid && !beat_start) begin
      assert (beat_keep[0] || beat_keep == 8'd0);
      assert (beat_keep == 8'd0 || segment_seen[beat_tag]);
    end

  // Show that continuing beats reach the check
  always_comb
    cover (rst_n && beat_valid && !beat_start && beat_keep == 8'hFF);

endmodule
