// Channel partition

module depkt_channel #(
  parameter int WQ_DEPTH = depkt_pkg::WQ_DEPTH
) (
  // clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_video,
  input  logic        rst_core_n,
  input  logic        rst_video_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // dispatch beats from the top
  input  logic        disp_valid,
  input  logic [63:0] disp_data,
  input  logic [7:0]  disp_keep,
  input  logic        disp_start,
  input  logic [2:0]  disp_lane,
  input  logic [9:0]  disp_row,
  input  logic        disp_field,
  input  logic [10:0] disp_offset,
  output logic [1:0]  credit_return,

  // configuration
  input  logic        cfg_enable,
  input  logic        cfg_format,
  input  logic [15:0] cfg_lead,
  input  logic [7:0]  cfg_unlock_limit,
  input  logic        cfg_clear,

  // status
  output logic        stat_ready,
  output logic        stat_locked,
  output logic        stat_underrun,
  output logic [15:0] stat_window_drops,
  output logic [15:0] stat_concealed,

  // video output
  output logic [19:0] pix_data
);

endmodule
