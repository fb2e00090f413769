// Partition stand-in for the top's shift simulation

// Each partition chain is one flip-flop on clk_core, as every chain shifts
// from clk_core in shift mode, so that chain 2N + C of the top is one shift
// long. The partition's own chains are simulated on its netlist.
module depkt_channel (
  input  logic        clk_core,
  input  logic        clk_video,
  input  logic        rst_core_n,
  input  logic        rst_video_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        disp_valid,
  input  logic [63:0] disp_data,
  input  logic [7:0]  disp_keep,
  input  logic        disp_start,
  input  logic [2:0]  disp_lane,
  input  logic [9:0]  disp_row,
  input  logic        disp_field,
  input  logic [10:0] disp_offset,
  output logic [1:0]  credit_return,
  input  logic        cfg_enable,
  input  logic        cfg_format,
  input  logic [15:0] cfg_lead,
  input  logic [7:0]  cfg_unlock_limit,
  input  logic        cfg_clear,
  output logic        stat_ready,
  output logic        stat_locked,
  output logic        stat_underrun,
  output logic [15:0] stat_window_drops,
  output logic [15:0] stat_concealed,
  output logic [19:0] pix_data
);

  always_ff @(posedge clk_core) begin
    if (test_mode && scan_en) begin
      scan_out <= scan_in;
    end
  end

  assign credit_return = '0;
  assign stat_ready = 1'b0;
  assign stat_locked = 1'b0;
  assign stat_underrun = 1'b0;
  assign stat_window_drops = '0;
  assign stat_concealed = '0;
  assign pix_data = '0;

endmodule
