// Video output stage of one channel

module video_output (
  input  logic        clk_video,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic [19:0] pix_data,

  output logic [19:0] vid_data,
  output logic        vid_clk
);

  localparam logic [19:0] BLANK = {depkt_pkg::BLANK_Y, depkt_pkg::BLANK_C};
  localparam logic [19:0] REFERENCE_START = 20'hFFFFF;

  logic       enable_sync;
  logic [2:0] enable_history;
  logic [1:0] reference_left;
  logic       reference_next;
  logic       show_enabled;
  logic       launch_pixel;
  logic [2:0] launch_history;
  logic       gate_enable;
  logic       clk_launch;

  // Synchronize ENABLE on the ungated trunk
  sync_bit u_enable_sync (
    .clk   (clk_video),
    .rst_n (rst_n),
    .d     (enable),
    .q     (enable_sync)
  );

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      enable_history <= '0;
    end else begin
      enable_history <= {enable_history[1:0], enable_sync};
    end
  end

  // Take pix_data as words 1 to 3 of a timing reference when they follow its
  // first word: 0x000 twice, then XYZ with its top bit set
  assign reference_next = (reference_left == 2'd1) ? (pix_data[19] & pix_data[9])
                                                   : (reference_left != 2'd0) & (pix_data == 20'h00000);

  // Count the words of a timing reference still due on pix_data
  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      reference_left <= '0;
    end else if (pix_data == REFERENCE_START) begin
      reference_left <= 2'd3;
    end else if (reference_next) begin
      reference_left <= reference_left - 2'd1;
    end else begin
      reference_left <= '0;
    end
  end

  // Show pix_data from the fourth sample after ENABLE rises until it falls
  assign show_enabled = enable_sync & enable_history[2];

  // Send a timing reference only whole: inside one, keep showing pix_data if
  // its first word was shown and blanking if it was not
  assign launch_pixel = reference_next ? launch_history[0] : show_enabled;

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      launch_history <= '0;
    end else begin
      launch_history <= {launch_history[1:0], launch_pixel};
    end
  end

  // Keep the clock for three cycles of blanking after ENABLE falls and
  // after the last sample of pix_data shown
  assign gate_enable = enable_sync | (enable_history != 3'd0) | (launch_history != 3'd0);

  clock_gate u_output_gate (
    .clk         (clk_video),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_launch)
  );

  // Launch pix_data or blanking
  always_ff @(posedge clk_launch or negedge rst_n) begin
    if (!rst_n) begin
      vid_data <= BLANK;
    end else if (launch_pixel) begin
      vid_data <= pix_data;
    end else begin
      vid_data <= BLANK;
    end
  end

  // Delay the forwarded clock by the launch clock-to-output
  clock_delay u_forward_delay (
    .clk_in  (clk_launch),
    .clk_out (vid_clk)
  );

endmodule
