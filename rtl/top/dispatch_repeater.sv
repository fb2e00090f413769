// Dispatch repeater for two channels

module dispatch_repeater (
  input  logic        clk,
  input  logic        clk_credit,
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [1:0]  beat_valid,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_keep,
  input  logic        beat_start,
  input  logic [2:0]  beat_lane,
  input  logic [9:0]  beat_row,
  input  logic        beat_field,
  input  logic [10:0] beat_offset,

  output logic [1:0]  disp_valid,
  output logic [63:0] disp_data,
  output logic [7:0]  disp_keep,
  output logic        disp_start,
  output logic [2:0]  disp_lane,
  output logic [9:0]  disp_row,
  output logic        disp_field,
  output logic [10:0] disp_offset,

  input  logic [1:0][1:0] credit_return,
  output logic [1:0][1:0] credit_returned,
  input  logic [1:0]  stat_ready,
  output logic [1:0]  partition_ready
);

  // Beats towards the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid  <= '0;
      disp_data   <= '0;
      disp_keep   <= '0;
      disp_start  <= 1'b0;
      disp_lane   <= '0;
      disp_row    <= '0;
      disp_field  <= 1'b0;
      disp_offset <= '0;
    end else begin
      disp_valid <= beat_valid;
      if (beat_valid != 2'd0) begin
        disp_data   <= beat_data;
        disp_keep   <= beat_keep;
        disp_start  <= beat_start;
        disp_lane   <= beat_lane;
        disp_row    <= beat_row;
        disp_field  <= beat_field;
        disp_offset <= beat_offset;
      end
    end
  end

  // Credit returns
  always_ff @(posedge clk_credit or negedge rst_n) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= credit_return;
    end
  end

  // Ready flags on the free-running clock, because a partition raises its
  // flag at the end of its own clear with no credit outstanding
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      partition_ready <= '0;
    end else begin
      partition_ready <= stat_ready;
    end
  end

endmodule
