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

  localparam logic [26:0] CONFIG_RESET = {1'b0, 1'b0, 16'd2420, 8'd16, 1'b0};

  logic        core_rst_n;
  logic        video_rst_n;
  logic        clk_capture;
  logic        clk_ingress;
  logic        clk_register;
  logic        clk_credit;
  logic        clk_video_trunk;
  logic        capture_enable;
  logic        ingress_enable;
  logic        register_enable;
  logic        credit_enable;

  logic        skid_valid;
  logic        skid_ready;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic [1:0]  skid_tag;
  logic        skid_room;
  logic        skid_busy;

  logic        beat_valid;
  logic        beat_ready;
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
  logic        parser_busy;

  logic [4:0]  count_select;
  logic [4:0]  count_select_far;
  logic [31:0] count_data_far;
  logic [31:0] count_data;
  logic [3:0]  clear;
  logic [3:0]  clear_far;
  logic        loss_busy;

  logic [3:0]  disp_valid;
  logic [63:0] west_data;
  logic [7:0]  west_keep;
  logic        west_start;
  logic [2:0]  west_lane;
  logic [9:0]  west_row;
  logic        west_field;
  logic [10:0] west_offset;
  logic [63:0] east_data;
  logic [7:0]  east_keep;
  logic        east_start;
  logic [2:0]  east_lane;
  logic [9:0]  east_row;
  logic        east_field;
  logic [10:0] east_offset;
  logic [3:0][1:0] credit_return;
  logic [3:0]  stat_ready;
  logic        dispatch_busy;
  logic        credits_pending;

  logic [3:0]  ctrl_enable;
  logic [3:0]  ctrl_format;
  logic [3:0][15:0] lead;
  logic [3:0][7:0] unlock_limit;
  logic        access_active;

  logic [26:0] config_near [4];
  logic [26:0] config_far [4];
  logic        cfg_enable [4];
  logic        cfg_format [4];
  logic [15:0] cfg_lead [4];
  logic [7:0]  cfg_unlock_limit [4];
  logic        cfg_clear [4];

  logic [33:0] status_near [4];
  logic [33:0] status_far [4];
  logic [3:0]  stat_locked_near;
  logic [3:0]  stat_underrun_near;
  logic [3:0][15:0] stat_window_drops_near;
  logic [3:0][15:0] stat_concealed_near;
  logic [3:0]  stat_locked_far;
  logic [3:0]  stat_underrun_far;
  logic [3:0][15:0] stat_window_drops_far;
  logic [3:0][15:0] stat_concealed_far;

  logic [19:0] pix_data [4];
  logic [2:0]  unused_top_scan;
  logic [1:0]  unused_address;

  // Release each reset through a synchronizer. Test mode takes the ports
  // directly, so that data shifted through a synchronizer never resets a chain.
  logic core_rst_synced_n;
  logic video_rst_synced_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_synced_n)
  );

  assign core_rst_n = test_mode ? rst_core_n : core_rst_synced_n;

  reset_sync u_video_reset (
    .clk       (clk_video_trunk),
    .rst_in_n  (rst_video_n),
    .rst_out_n (video_rst_synced_n)
  );

  assign video_rst_n = test_mode ? rst_video_n : video_rst_synced_n;

  // Clock the skid buffer's port capture registers while a word is offered
  // or the buffer holds one. Only these registers see s_axis_tvalid, so the
  // ingress gate's enable comes from registers alone and the gate can sit at
  // the root of its tree. Both gates stay open during reset, so that every
  // register behind them also takes its reset value on a clock edge in
  // simulation.
  assign capture_enable = s_axis_tvalid | skid_busy | ~core_rst_n;

  clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  // Clock the rest of the ingress path while a word is in the skid buffer
  // or any later stage has work
  assign ingress_enable = skid_busy | parser_busy | loss_busy | dispatch_busy | ~core_rst_n;

  clock_gate u_ingress_gate (
    .clk         (clk_core),
    .enable      (ingress_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_ingress)
  );

  // Clock the register block, its routes and the counter read only around a
  // request. The port's capture registers stay on clk_core to see reg_req.
  assign register_enable = access_active | ~core_rst_n;

  clock_gate u_register_gate (
    .clk         (clk_core),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_register)
  );

  // Clock the credit counters only while a beat waits or a credit is out
  assign credit_enable = beat_valid | credits_pending | ~core_rst_n;

  clock_gate u_credit_gate (
    .clk         (clk_core),
    .enable      (credit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_credit)
  );

  clock_mux u_video_mux (
    .clk_functional (clk_video),
    .clk_test       (clk_core),
    .select_test    (test_mode),
    .clk_out        (clk_video_trunk)
  );

  // Ingress path
  ingress_skid u_skid (
    .clk_capture   (clk_capture),
    .clk           (clk_ingress),
    .rst_n         (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .out_valid     (skid_valid),
    .out_ready     (skid_ready),
    .out_data      (skid_data),
    .out_keep      (skid_keep),
    .out_last      (skid_last),
    .out_tag       (skid_tag),
    .room          (skid_room),
    .busy          (skid_busy)
  );

  rtp_parser u_parser (
    .clk           (clk_ingress),
    .rst_n         (core_rst_n),
    .word_valid    (skid_valid),
    .word_ready    (skid_ready),
    .word_data     (skid_data),
    .word_keep     (skid_keep),
    .word_last     (skid_last),
    .word_tag      (skid_tag),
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
    .busy          (parser_busy)
  );

  loss_counter u_loss (
    .clk           (clk_ingress),
    .clk_read      (clk_register),
    .rst_n         (core_rst_n),
    .seq_hit       (seq_hit),
    .seq_number    (seq_number),
    .end_hit       (end_hit),
    .end_malformed (end_malformed),
    .clear         (clear_far),
    .read_select   (count_select_far),
    .read_data     (count_data_far),
    .busy          (loss_busy)
  );

  payload_dispatch u_dispatch (
    .clk             (clk_ingress),
    .clk_credit      (clk_credit),
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_start      (beat_start),
    .beat_lane       (beat_lane),
    .beat_row        (beat_row),
    .beat_field      (beat_field),
    .beat_offset     (beat_offset),
    .beat_tag        (beat_tag),
    .beat_double     (beat_double),
    .disp_valid      (disp_valid),
    .west_data       (west_data),
    .west_keep       (west_keep),
    .west_start      (west_start),
    .west_lane       (west_lane),
    .west_row        (west_row),
    .west_field      (west_field),
    .west_offset     (west_offset),
    .east_data       (east_data),
    .east_keep       (east_keep),
    .east_start      (east_start),
    .east_lane       (east_lane),
    .east_row        (east_row),
    .east_field      (east_field),
    .east_offset     (east_offset),
    .credit_return   (credit_return),
    .stat_ready      (stat_ready),
    .skid_room       (skid_room),
    .s_axis_tready   (s_axis_tready),
    .busy            (dispatch_busy),
    .credits_pending (credits_pending)
  );

  // Register block at the west end
  config_regs u_config (
    .clk               (clk_core),
    .clk_gated         (clk_register),
    .rst_n             (core_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr[11:2]),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .count_select      (count_select),
    .count_data        (count_data),
    .clear             (clear),
    .ctrl_enable       (ctrl_enable),
    .ctrl_format       (ctrl_format),
    .lead              (lead),
    .unlock_limit      (unlock_limit),
    .stat_locked       (stat_locked_far),
    .stat_underrun     (stat_underrun_far),
    .stat_window_drops (stat_window_drops_far),
    .stat_concealed    (stat_concealed_far),
    .access_active     (access_active)
  );

  // Routes between the register block and the ingress cluster
  register_pipeline #(
    .WIDTH  (5),
    .STAGES (1)
  ) u_select_pipe (
    .clk   (clk_register),
    .rst_n (core_rst_n),
    .d     (count_select),
    .q     (count_select_far)
  );

  register_pipeline #(
    .WIDTH  (32),
    .STAGES (1)
  ) u_count_pipe (
    .clk   (clk_register),
    .rst_n (core_rst_n),
    .d     (count_data_far),
    .q     (count_data)
  );

  register_pipeline #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_clear_pipe (
    .clk   (clk_register),
    .rst_n (core_rst_n),
    .d     (clear),
    .q     (clear_far)
  );

  // Add one stage per partition pitch between the register block and each partition.
  // The status routes run on the register clock too, so they hold a sample
  // between requests. The clock runs from the first cycle of a request, so a
  // read still returns the value from as many cycles before the acknowledge.
  for (genvar channel = 0; channel < 4; channel++) begin : gen_route
    assign config_near[channel] = {ctrl_enable[channel], ctrl_format[channel], lead[channel],
                                   unlock_limit[channel], clear[channel]};

    if (channel == 0) begin : gen_config_near
      assign config_far[channel] = config_near[channel];
    end else begin : gen_config_far
      register_pipeline #(
        .WIDTH       (27),
        .STAGES      (channel),
        .RESET_VALUE (CONFIG_RESET)
      ) u_config_pipe (
        .clk   (clk_register),
        .rst_n (core_rst_n),
        .d     (config_near[channel]),
        .q     (config_far[channel])
      );
    end

    assign cfg_enable[channel] = config_far[channel][26];
    assign cfg_format[channel] = config_far[channel][25];
    assign cfg_lead[channel] = config_far[channel][24:9];
    assign cfg_unlock_limit[channel] = config_far[channel][8:1];
    assign cfg_clear[channel] = config_far[channel][0];

    assign status_near[channel] = {stat_locked_near[channel], stat_underrun_near[channel],
                                   stat_window_drops_near[channel], stat_concealed_near[channel]};

    if (channel == 0) begin : gen_status_near
      assign status_far[channel] = status_near[channel];
    end else begin : gen_status_far
      register_pipeline #(
        .WIDTH  (34),
        .STAGES (channel)
      ) u_status_pipe (
        .clk   (clk_register),
        .rst_n (core_rst_n),
        .d     (status_near[channel]),
        .q     (status_far[channel])
      );
    end

    assign stat_locked_far[channel] = status_far[channel][33];
    assign stat_underrun_far[channel] = status_far[channel][32];
    assign stat_window_drops_far[channel] = status_far[channel][31:16];
    assign stat_concealed_far[channel] = status_far[channel][15:0];
  end

  // Channel partitions, west to east
  depkt_channel u_channel0 (
    .clk_core          (clk_core),
    .clk_video         (clk_video),
    .rst_core_n        (rst_core_n),
    .rst_video_n       (rst_video_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .disp_valid        (disp_valid[0]),
    .disp_data         (west_data),
    .disp_keep         (west_keep),
    .disp_start        (west_start),
    .disp_lane         (west_lane),
    .disp_row          (west_row),
    .disp_field        (west_field),
    .disp_offset       (west_offset),
    .credit_return     (credit_return[0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_format        (cfg_format[0]),
    .cfg_lead          (cfg_lead[0]),
    .cfg_unlock_limit  (cfg_unlock_limit[0]),
    .cfg_clear         (cfg_clear[0]),
    .stat_ready        (stat_ready[0]),
    .stat_locked       (stat_locked_near[0]),
    .stat_underrun     (stat_underrun_near[0]),
    .stat_window_drops (stat_window_drops_near[0]),
    .stat_concealed    (stat_concealed_near[0]),
    .pix_data          (pix_data[0])
  );

  depkt_channel u_channel1 (
    .clk_core          (clk_core),
    .clk_video         (clk_video),
    .rst_core_n        (rst_core_n),
    .rst_video_n       (rst_video_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .disp_valid        (disp_valid[1]),
    .disp_data         (west_data),
    .disp_keep         (west_keep),
    .disp_start        (west_start),
    .disp_lane         (west_lane),
    .disp_row          (west_row),
    .disp_field        (west_field),
    .disp_offset       (west_offset),
    .credit_return     (credit_return[1]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_format        (cfg_format[1]),
    .cfg_lead          (cfg_lead[1]),
    .cfg_unlock_limit  (cfg_unlock_limit[1]),
    .cfg_clear         (cfg_clear[1]),
    .stat_ready        (stat_ready[1]),
    .stat_locked       (stat_locked_near[1]),
    .stat_underrun     (stat_underrun_near[1]),
    .stat_window_drops (stat_window_drops_near[1]),
    .stat_concealed    (stat_concealed_near[1]),
    .pix_data          (pix_data[1])
  );

  depkt_channel u_channel2 (
    .clk_core          (clk_core),
    .clk_video         (clk_video),
    .rst_core_n        (rst_core_n),
    .rst_video_n       (rst_video_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .disp_valid        (disp_valid[2]),
    .disp_data         (east_data),
    .disp_keep         (east_keep),
    .disp_start        (east_start),
    .disp_lane         (east_lane),
    .disp_row          (east_row),
    .disp_field        (east_field),
    .disp_offset       (east_offset),
    .credit_return     (credit_return[2]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_format        (cfg_format[2]),
    .cfg_lead          (cfg_lead[2]),
    .cfg_unlock_limit  (cfg_unlock_limit[2]),
    .cfg_clear         (cfg_clear[2]),
    .stat_ready        (stat_ready[2]),
    .stat_locked       (stat_locked_near[2]),
    .stat_underrun     (stat_underrun_near[2]),
    .stat_window_drops (stat_window_drops_near[2]),
    .stat_concealed    (stat_concealed_near[2]),
    .pix_data          (pix_data[2])
  );

  depkt_channel u_channel3 (
    .clk_core          (clk_core),
    .clk_video         (clk_video),
    .rst_core_n        (rst_core_n),
    .rst_video_n       (rst_video_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .disp_valid        (disp_valid[3]),
    .disp_data         (east_data),
    .disp_keep         (east_keep),
    .disp_start        (east_start),
    .disp_lane         (east_lane),
    .disp_row          (east_row),
    .disp_field        (east_field),
    .disp_offset       (east_offset),
    .credit_return     (credit_return[3]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_format        (cfg_format[3]),
    .cfg_lead          (cfg_lead[3]),
    .cfg_unlock_limit  (cfg_unlock_limit[3]),
    .cfg_clear         (cfg_clear[3]),
    .stat_ready        (stat_ready[3]),
    .stat_locked       (stat_locked_near[3]),
    .stat_underrun     (stat_underrun_near[3]),
    .stat_window_drops (stat_window_drops_near[3]),
    .stat_concealed    (stat_concealed_near[3]),
    .pix_data          (pix_data[3])
  );

  // Output stages in the south margin
  video_output u_video_output0 (
    .clk_video (clk_video_trunk),
    .rst_n     (video_rst_n),
    .scan_en   (scan_en),
    .enable    (cfg_enable[0]),
    .pix_data  (pix_data[0]),
    .vid_data  (vid0_data),
    .vid_clk   (vid0_clk)
  );

  video_output u_video_output1 (
    .clk_video (clk_video_trunk),
    .rst_n     (video_rst_n),
    .scan_en   (scan_en),
    .enable    (cfg_enable[1]),
    .pix_data  (pix_data[1]),
    .vid_data  (vid1_data),
    .vid_clk   (vid1_clk)
  );

  video_output u_video_output2 (
    .clk_video (clk_video_trunk),
    .rst_n     (video_rst_n),
    .scan_en   (scan_en),
    .enable    (cfg_enable[2]),
    .pix_data  (pix_data[2]),
    .vid_data  (vid2_data),
    .vid_clk   (vid2_clk)
  );

  video_output u_video_output3 (
    .clk_video (clk_video_trunk),
    .rst_n     (video_rst_n),
    .scan_en   (scan_en),
    .enable    (cfg_enable[3]),
    .pix_data  (pix_data[3]),
    .vid_data  (vid3_data),
    .vid_clk   (vid3_clk)
  );

  // Tie off the top's own chains until the flow stitches them
  assign scan_out[10:8] = '0;
  assign unused_top_scan = scan_in[10:8];
  assign unused_address = reg_addr[1:0];

endmodule
