// Output stage whole references, formal wrapper

module output_reference (
  (* gclk *) input logic step_clock,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [19:0] pix_next
);

  localparam logic [19:0] BLANK = {depkt_pkg::BLANK_Y, depkt_pkg::BLANK_C};
  localparam logic [19:0] REFERENCE_START = 20'hFFFFF;

  // Derive clk_video from the step clock
  logic clk_video = 1'b0;

  always_ff @(posedge step_clock)
    clk_video <= !clk_video;

  // Hold reset for the first steps, then keep it released
  logic [1:0] age = '0;

  always_ff @(posedge step_clock)
    if (age != 2'd3)
      age <= age + 2'd1;

  always_comb
    if (age != 2'd3)
      assume (!rst_n);
    else
      assume (rst_n);

  // Drive pix_data from a register on clk_video, as the partition does
  logic [19:0] pix_data;
  logic [1:0]  source_word;

  always_ff @(posedge clk_video or negedge rst_n)
    if (!rst_n) begin
      pix_data <= BLANK;
      source_word <= '0;
    end else begin
      pix_data <= pix_next;
      if (pix_data == REFERENCE_START && pix_next == 20'h00000)
        source_word <= 2'd1;
      else if (source_word == 2'd1 && pix_next == 20'h00000)
        source_word <= 2'd2;
      else if (source_word == 2'd2 && pix_next[19] && pix_next[9] && pix_next != REFERENCE_START)
        source_word <= 2'd3;
      else
        source_word <= '0;
    end

  // Send only whole references on pix_data, with 0x00000 only as their words 1 and 2.
  // CUT_SOURCE drops the first rule, so a reference may end after any word.
  always_comb begin
    if (pix_data != REFERENCE_START && source_word != 2'd1)
      assume (pix_next != 20'h00000);
`ifndef CUT_SOURCE
    if (pix_data == REFERENCE_START || source_word == 2'd1)
      assume (pix_next == 20'h00000);
    if (source_word == 2'd2)
      assume (pix_next[19] && pix_next[9] && pix_next != REFERENCE_START);
`endif
  end

  // Stage under proof in functional mode, with ENABLE free in every step
  logic [19:0] vid_data;
  logic        vid_clk;

  video_output u_stage (
    .clk_video (clk_video),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .enable    (enable),
    .pix_data  (pix_data),
    .vid_data  (vid_data),
    .vid_clk   (vid_clk)
  );

  // Keep the values that the launch edge samples
  logic [19:0] pix_before = BLANK;
  logic [1:0]  source_before = '0;

  always_ff @(posedge step_clock) begin
    pix_before <= pix_data;
    source_before <= source_word;
  end

  // Follow the output at each rising edge of clk_video, where vid_clk rises
  // in the same step if the stage launches
  logic       enable_sync;
  logic       launched = 1'b0;
  logic [1:0] shown_left = '0;
  logic [1:0] blank_run = '0;
  logic       enable_before = 1'b0;
  logic [4:0] quiet = '0;
  logic [2:0] awake = '0;

  assign enable_sync = u_stage.enable_sync;

  always_ff @(posedge step_clock)
    if (clk_video) begin
      launched <= vid_clk;
      enable_before <= enable_sync;

      if (!vid_clk)
        shown_left <= '0;
      else if (vid_data == REFERENCE_START)
        shown_left <= 2'd3;
      else if (shown_left != '0)
        shown_left <= shown_left - 2'd1;

      if (vid_clk && vid_data != BLANK)
        blank_run <= '0;
      else if (vid_clk && blank_run != 2'd2)
        blank_run <= blank_run + 2'd1;

      if (enable_sync)
        quiet <= '0;
      else if (quiet != 5'd16)
        quiet <= quiet + 5'd1;

      if (!enable_sync)
        awake <= '0;
      else if (awake != 3'd7)
        awake <= awake + 3'd1;
    end

  // Check whole references on vid_data
  always_comb
    if (age == 2'd3 && clk_video) begin
      if (shown_left != '0)
        assert (vid_clk);
      if (shown_left == 2'd3 || shown_left == 2'd2)
        assert (vid_data == 20'h00000);
      if (shown_left == 2'd1)
        assert (vid_data[19] && vid_data[9] && vid_data != REFERENCE_START);
    end

  // Check that no reference is entered after its first word
  always_comb
    if (age == 2'd3 && clk_video && vid_clk) begin
      if (vid_data == 20'h00000)
        assert (shown_left == 2'd3 || shown_left == 2'd2);
      if (source_before == 2'd3 && vid_data == pix_before)
        assert (shown_left == 2'd1);
    end

  // Check the stop after ENABLE falls
  logic stopped;

  assign stopped = clk_video ? !vid_clk : !launched;

  always_comb
    if (age == 2'd3) begin
      if (stopped)
        assert (vid_data == BLANK);
      if (clk_video && !vid_clk && launched)
        assert (blank_run == 2'd2);
      if (clk_video && quiet == 5'd16)
        assert (!vid_clk);
    end

  // Note where ENABLE falls inside a shown reference and where showing may
  // begin inside one on pix_data
  logic [1:0] fall_word = '0;
  logic [1:0] start_word = '0;

  always_ff @(posedge step_clock)
    if (clk_video) begin
      if (enable_sync)
        fall_word <= '0;
      else if (enable_before && vid_clk && shown_left == 2'd3)
        fall_word <= 2'd1;
      else if (enable_before && vid_clk && shown_left == 2'd2)
        fall_word <= 2'd2;

      if (!enable_sync)
        start_word <= '0;
      else if (awake == 3'd3)
        start_word <= source_word;
    end

  // Reach a stop after a fall on word 1 or 2, and the first reference shown
  // after a start on word 1, 2 or 3
  always_comb
    if (age == 2'd3 && clk_video) begin
      cover (fall_word == 2'd1 && !vid_clk && launched);
      cover (fall_word == 2'd2 && !vid_clk && launched);
      cover (start_word == 2'd1 && vid_clk && vid_data == REFERENCE_START);
      cover (start_word == 2'd2 && vid_clk && vid_data == REFERENCE_START);
      cover (start_word == 2'd3 && vid_clk && vid_data == REFERENCE_START);
    end

endmodule
