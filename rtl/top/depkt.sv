// Four-channel ST 2110-20 depacketizer

module depkt (
  // clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_video,
  input  logic        rst_core_n,
  input  logic        rst_video_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out,

  // ingress stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tdest,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // video outputs
  output logic [19:0] vid0_data,
  output logic        vid0_clk,
  output logic [19:0] vid1_data,
  output logic        vid1_clk,
  output logic [19:0] vid2_data,
  output logic        vid2_clk,
  output logic [19:0] vid3_data,
  output logic        vid3_clk
);

endmodule
