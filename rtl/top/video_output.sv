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

  logic       enable_sync;
  logic [2:0] enable_history;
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

  // Keep the clock for three cycles of blanking after ENABLE falls
  assign gate_enable = enable_sync | (enable_history != 3'd0);

  clock_gate u_output_gate (
    .clk         (clk_video),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_launch)
  );

  // Launch blanking for the first three samples after ENABLE rises
  always_ff @(posedge clk_launch or negedge rst_n) begin
    if (!rst_n) begin
      vid_data <= BLANK;
    end else if (enable_sync && enable_history[2]) begin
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
