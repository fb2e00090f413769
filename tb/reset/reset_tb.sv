// Four-state reset testbench
`timescale 1ns/1ps

module depkt_reset_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real VIDEO_PERIOD = 13.4815;
  localparam real VIDEO_PHASE = 3.7;
  localparam real RESET_START = 0.1;
  localparam real DRIVE_DELAY = 1.0;
  localparam int RESET_VIDEO_CYCLES = 16;
  localparam int CLEAR_LIMIT_CYCLES = 100;
  localparam int IDLE_CYCLES = 200;
  localparam int REGISTER_TIMEOUT = 100;
  localparam int BURST_TIMEOUT = 20000;
  localparam int PLAY_TIMEOUT = 60000;
  localparam int TAIL_CYCLES = 200;
  localparam int MAX_BEATS = 4096;
  localparam int REPORT_LIMIT = 10;
  localparam logic [19:0] BLANK = 20'h10200;
  localparam logic [31:0] ID_VALUE = 32'h4450_4B54;

  // Take the first six datagrams of channel 2 (720p) from a bench case. The
  // block discards the first one after reset, the rest fill rows 0 and 1.
  localparam string STREAM_PATH = "tests/cases/reset_both/stream.txt";
  localparam int CHANNEL = 2;
  localparam int DATAGRAMS = 6;
  localparam logic [31:0] CTRL_VALUE = 32'h3;
  localparam int LINES_WANTED = 4;

  // clocks
  logic clk_core = 1'b0;
  logic clk_video = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(VIDEO_PHASE);
    forever #(VIDEO_PERIOD / 2.0) clk_video = ~clk_video;
  end

  // inputs, all known from time 0
  logic        rst_core_n = 1'b1;
  logic        rst_video_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic [1:0]  s_axis_tdest = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // outputs
  logic [10:0] scan_out;
  logic        s_axis_tready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] vid_data [4];
  logic [3:0]  vid_clk;

  depkt dut (
    .clk_core      (clk_core),
    .clk_video     (clk_video),
    .rst_core_n    (rst_core_n),
    .rst_video_n   (rst_video_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .vid0_data     (vid_data[0]),
    .vid0_clk      (vid_clk[0]),
    .vid1_data     (vid_data[1]),
    .vid1_clk      (vid_clk[1]),
    .vid2_data     (vid_data[2]),
    .vid2_clk      (vid_clk[2]),
    .vid3_data     (vid_data[3]),
    .vid3_clk      (vid_clk[3])
  );

  // progress and results
  int  reset_cycle = -1;
  int  release_cycle = -1;
  int  clear_cycle = -1;
  int  end_cycle = -1;
  int  video_from = -1;
  int  video_to = -1;
  bit  core_check = 1'b0;
  bit  video_check = 1'b0;
  bit  probe_check = 1'b0;
  bit  in_reset = 1'b0;
  int  unknown_count = 0;
  int  reset_value_errors = 0;
  int  failures = 0;
  int  register_accesses = 0;
  int  coverage_unknown_start = -1;
  int  coverage_unknown_clear = -1;
  int  bank_unknown_start = -1;
  int  bank_unknown_end = -1;

  // Number cycles by time, so that no process races a counter
  function automatic int core_cycle();
    return $rtoi($realtime / CORE_PERIOD);
  endfunction

  function automatic int video_cycle();
    return $rtoi(($realtime - VIDEO_PHASE) / VIDEO_PERIOD);
  endfunction

  task automatic fail(input string reason);
    $display("RESET_SIM ERROR %0.1f ns %s", $realtime, reason);
    failures++;
  endtask

  task automatic report_unknown(input string name, input logic [31:0] value);
    if (unknown_count < REPORT_LIMIT) begin
      $display("X-CHECK FAIL %0.1f ns %s = %h", $realtime, name, value);
    end
    unknown_count++;
  endtask

  task automatic report_reset_value(input string values);
    if (reset_value_errors < REPORT_LIMIT) begin
      $display("RESET-CHECK FAIL %0.1f ns %s during reset", $realtime, values);
    end
    reset_value_errors++;
  endtask

  // Check the core outputs mid-cycle
  always @(negedge clk_core) begin
    if (core_check) begin
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", 32'(s_axis_tready));
      if ($isunknown(reg_ack)) report_unknown("reg_ack", 32'(reg_ack));
      if ($isunknown(scan_out)) report_unknown("scan_out", 32'(scan_out));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report_unknown("reg_rdata", reg_rdata);
      if (in_reset && (s_axis_tready !== 1'b0 || reg_ack !== 1'b0)) begin
        report_reset_value($sformatf("s_axis_tready %b reg_ack %b", s_axis_tready, reg_ack));
      end
    end
  end

  // Check the video outputs in both halves of each clk_video cycle
  task automatic check_video();
    for (int index = 0; index < 4; index++) begin
      if ($isunknown(vid_clk[index])) report_unknown($sformatf("vid%0d_clk", index), 32'(vid_clk[index]));
      if ($isunknown(vid_data[index])) report_unknown($sformatf("vid%0d_data", index), 32'(vid_data[index]));
      if (in_reset && (vid_clk[index] !== 1'b0 || vid_data[index] !== BLANK)) begin
        report_reset_value($sformatf("vid%0d_clk %b vid%0d_data %h", index, vid_clk[index], index, vid_data[index]));
      end
    end
  endtask

  always @(posedge clk_video) begin
    if (in_reset && !video_check) begin
      video_check = 1'b1;
      video_from = video_cycle();
    end
    #(VIDEO_PERIOD / 4.0);
    if (video_check) check_video();
  end

  always @(negedge clk_video) begin
    #(VIDEO_PERIOD / 4.0);
    if (video_check) check_video();
  end

  // Note which outputs have a running clock
  logic [3:0] vid_clk_seen = '0;

  always @(posedge clk_video) begin
    #(VIDEO_PERIOD / 4.0);
    for (int index = 0; index < 4; index++) begin
      vid_clk_seen[index] = (vid_clk[index] === 1'b1);
    end
  end

  // Find timing references in the low half of each cycle, where data is stable
  int references [4] = '{0, 0, 0, 0};
  int active_lines [4] = '{0, 0, 0, 0};
  logic [9:0] luma_history [4][3];

  always @(negedge clk_video) begin
    #(VIDEO_PERIOD / 4.0);
    for (int index = 0; index < 4; index++) begin
      if (vid_clk_seen[index]) begin
        if (luma_history[index][2] === 10'h3FF && luma_history[index][1] === 10'h000
            && luma_history[index][0] === 10'h000 && vid_data[index][19] === 1'b1) begin
          references[index]++;
          // Count an SAV (H = 0) outside vertical blanking (V = 0) as an active line
          if (vid_data[index][16] === 1'b0 && vid_data[index][17] === 1'b0) begin
            active_lines[index]++;
          end
        end
        luma_history[index][2] = luma_history[index][1];
        luma_history[index][1] = luma_history[index][0];
        luma_history[index][0] = vid_data[index][19:10];
      end
    end
  end

  // Probe the conceal decision and bank pick of each channel
  int probe_unknown [4];

`define RESET_PROBE(N) \
  reset_probe #(.CHANNEL(N)) u_probe``N ( \
    .clk_core         (clk_core), \
    .active           (probe_check), \
    .concealed        (dut.u_channel``N.concealed), \
    .reader_valid     (dut.u_channel``N.reader_valid), \
    .reader_grant     (dut.u_channel``N.reader_grant), \
    .grant_word0      (dut.u_channel``N.grant_word0), \
    .grant_word1      (dut.u_channel``N.grant_word1), \
    .set_push         (dut.u_channel``N.set_push), \
    .locked           (dut.u_channel``N.locked), \
    .credit_return    (dut.u_channel``N.credit_return), \
    .bank_enable      (dut.u_channel``N.bank_enable), \
    .bank_write       (dut.u_channel``N.bank_write), \
    .bank_address     (dut.u_channel``N.bank_address), \
    .bank_byte_mask   (dut.u_channel``N.bank_byte_mask), \
    .coverage_enable  (dut.u_channel``N.u_coverage.port_enable), \
    .coverage_write   (dut.u_channel``N.u_coverage.port_write), \
    .coverage_address (dut.u_channel``N.u_coverage.port_address), \
    .coverage_mask    (dut.u_channel``N.u_coverage.port_mask), \
    .unknown_count    (probe_unknown[N]) \
  );

  `RESET_PROBE(0)
  `RESET_PROBE(1)
  `RESET_PROBE(2)
  `RESET_PROBE(3)

  // Count unknown words in the kit SRAM models
`define COVERAGE_MEMORY(N) dut.u_channel``N.u_coverage.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`define BANK_MEMORY(N, B) dut.u_channel``N.u_line_buffer.g_bank[B].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

  function automatic int unknown_coverage_words();
    int count;
    count = 0;
    for (int address = 0; address < 64; address++) begin
      if ($isunknown(`COVERAGE_MEMORY(0)[address])) count++;
      if ($isunknown(`COVERAGE_MEMORY(1)[address])) count++;
      if ($isunknown(`COVERAGE_MEMORY(2)[address])) count++;
      if ($isunknown(`COVERAGE_MEMORY(3)[address])) count++;
    end
    return count;
  endfunction

  // Count the banks of channel 2, which takes the burst
  function automatic int unknown_bank_words();
    int count;
    count = 0;
    for (int address = 0; address < 512; address++) begin
      if ($isunknown(`BANK_MEMORY(2, 0)[address])) count++;
      if ($isunknown(`BANK_MEMORY(2, 1)[address])) count++;
      if ($isunknown(`BANK_MEMORY(2, 2)[address])) count++;
      if ($isunknown(`BANK_MEMORY(2, 3)[address])) count++;
    end
    return count;
  endfunction

  // Load one channel's datagrams from a case stream
  logic [63:0] beat_data [MAX_BEATS];
  logic [7:0]  beat_keep [MAX_BEATS];
  logic        beat_last [MAX_BEATS];
  int          beat_count = 0;

  task automatic load_stream();
    int file;
    int fields;
    int cycle;
    int dest;
    int last;
    int taken;
    logic [7:0]  keep;
    logic [63:0] data;
    logic [8*128:1] line;

    file = $fopen(STREAM_PATH, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", STREAM_PATH));
      return;
    end
    taken = 0;
    while (!$feof(file) && taken < DATAGRAMS) begin
      line = '0;
      if ($fgets(line, file) == 0) break;

      // Skip comments and take only the chosen channel
      fields = $sscanf(line, "%d %d %d %h %h", cycle, dest, last, keep, data);
      if (fields != 5 || dest != CHANNEL) continue;
      if (beat_count == MAX_BEATS) begin
        fail("stream longer than MAX_BEATS");
        break;
      end
      beat_data[beat_count] = data;
      beat_keep[beat_count] = keep;
      beat_last[beat_count] = (last != 0);
      beat_count++;
      if (last != 0) taken++;
    end
    $fclose(file);
    if (taken < DATAGRAMS) fail($sformatf("only %0d datagrams of channel %0d in %s", taken, CHANNEL, STREAM_PATH));
    $display("reset_sim: loaded %0d beats in %0d datagrams of channel %0d from %s", beat_count, taken, CHANNEL, STREAM_PATH);
  endtask

  // Run one four-phase register access
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int waited;

    @(posedge clk_core);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;

    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    value = reg_rdata;
    if (waited == REGISTER_TIMEOUT) fail($sformatf("no reg_ack for address %h", address));

    #(DRIVE_DELAY);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
    if (waited == REGISTER_TIMEOUT) fail($sformatf("reg_ack stuck high for address %h", address));
    register_accesses++;
  endtask

  task automatic read_register(input logic [11:0] address, input string name);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    $display("reset_sim: read %s (%h) = %h", name, address, value);
  endtask

  // Drive one beat of the burst
  task automatic drive_beat(input int index);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat_data[index];
    s_axis_tkeep = beat_keep[index];
    s_axis_tlast = beat_last[index];
    s_axis_tdest = 2'(CHANNEL);
  endtask

  task automatic play_burst();
    int index;
    int waited;

    index = 0;
    waited = 0;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    drive_beat(0);
    while (index < beat_count && waited < BURST_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
      if (s_axis_tready === 1'b1) index++;
      #(DRIVE_DELAY);
      if (index < beat_count) drive_beat(index);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    if (index < beat_count) fail($sformatf("burst stalled after %0d of %0d beats", index, beat_count));
    $display("reset_sim: burst of %0d beats accepted in %0d cycles", index, waited);
  endtask

  // Run the sequence
  initial begin
    logic [31:0] value;
    int waited;

    load_stream();

    // Assert both resets before the first clock edge, so that no register
    // leaves its unknown power-up state through its functional path
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_video_n = 1'b0;
    in_reset = 1'b1;
    core_check = 1'b1;
    reset_cycle = core_cycle();
    $display("reset_sim: resets asserted at %0.1f ns, core cycle %0d", $realtime, core_cycle());

    // Check that the SRAM models start unknown
    coverage_unknown_start = unknown_coverage_words();
    bank_unknown_start = unknown_bank_words();
    if (coverage_unknown_start != 4 * 64) fail($sformatf("%0d coverage words start unknown, not 256", coverage_unknown_start));
    if (bank_unknown_start != 4 * 512) fail($sformatf("%0d line bank words start unknown, not 2048", bank_unknown_start));

    // Hold them for the minimum length of 16 clk_video periods
    #(RESET_VIDEO_CYCLES * VIDEO_PERIOD);
    rst_core_n = 1'b1;
    rst_video_n = 1'b1;
    in_reset = 1'b0;
    release_cycle = core_cycle();
    $display("reset_sim: resets released at %0.1f ns, core cycle %0d", $realtime, core_cycle());

    // Wait for the coverage clear to end
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (s_axis_tready !== 1'b1 && waited <= CLEAR_LIMIT_CYCLES + 10);
    clear_cycle = core_cycle();
    probe_check = 1'b1;
    coverage_unknown_clear = unknown_coverage_words();
    if (coverage_unknown_clear != 0) fail($sformatf("%0d coverage words unknown after the clear", coverage_unknown_clear));
    if (waited > CLEAR_LIMIT_CYCLES) fail($sformatf("s_axis_tready still low %0d cycles after release", waited));
    $display("reset_sim: s_axis_tready rose %0d cycles after release, core cycle %0d", waited, core_cycle());

    // Idle, then set up one channel
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("reset_sim: idle for %0d cycles", IDLE_CYCLES);
    register_access(1'b0, 12'h000, '0, value);
    if (value !== ID_VALUE) fail($sformatf("ID read %h", value));
    register_access(1'b1, 12'(32'h100 * (CHANNEL + 1)), CTRL_VALUE, value);
    read_register(12'(32'h100 * (CHANNEL + 1)), "CTRL");

    // Send the burst and let the channel play out
    play_burst();
    waited = 0;
    while (active_lines[CHANNEL] < LINES_WANTED && waited < PLAY_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
      if (waited % 5000 == 0) begin
        $display("reset_sim: core cycle %0d, vid%0d shows %0d active lines", core_cycle(), CHANNEL, active_lines[CHANNEL]);
      end
    end
    if (active_lines[CHANNEL] < LINES_WANTED) fail($sformatf("vid%0d showed only %0d active lines", CHANNEL, active_lines[CHANNEL]));

    // Read status back through the register port
    read_register(12'h004, "LOCKED");
    read_register(12'(32'h100 * (CHANNEL + 1) + 32'h0C), "STATUS");
    read_register(12'(32'h100 * (CHANNEL + 1) + 32'h10), "RX_COUNT");
    read_register(12'(32'h100 * (CHANNEL + 1) + 32'h14), "LOST");
    read_register(12'(32'h100 * (CHANNEL + 1) + 32'h20), "WINDOW_DROPS");
    read_register(12'(32'h100 * (CHANNEL + 1) + 32'h24), "CONCEALED");
    read_register(12'(32'h100 * (CHANNEL + 1) + 32'h28), "EXPECTED");
    repeat (TAIL_CYCLES) @(posedge clk_core);

    // Stop checking and summarize
    @(negedge clk_core);
    #(DRIVE_DELAY);
    core_check = 1'b0;
    video_check = 1'b0;
    probe_check = 1'b0;
    end_cycle = core_cycle();
    video_to = video_cycle();
    for (int index = 0; index < 4; index++) unknown_count += probe_unknown[index];
    bank_unknown_end = unknown_bank_words();

    $display("RESULT reset_length_ns %0.1f", RESET_VIDEO_CYCLES * VIDEO_PERIOD);
    $display("RESULT core_window %0d %0d", reset_cycle, end_cycle);
    $display("RESULT release_cycle %0d", release_cycle);
    $display("RESULT clear_cycle %0d", clear_cycle);
    $display("RESULT video_window %0d %0d", video_from, video_to);
    $display("RESULT coverage_unknown_words %0d %0d", coverage_unknown_start, coverage_unknown_clear);
    $display("RESULT bank_unknown_words %0d %0d", bank_unknown_start, bank_unknown_end);
    $display("RESULT beats %0d", beat_count);
    $display("RESULT register_accesses %0d", register_accesses);
    $display("RESULT references %0d %0d %0d %0d", references[0], references[1], references[2], references[3]);
    $display("RESULT active_lines %0d %0d %0d %0d", active_lines[0], active_lines[1], active_lines[2], active_lines[3]);
    $display("RESULT reset_value_errors %0d", reset_value_errors);
    $display("RESULT unknown %0d", unknown_count);
    if (unknown_count != 0) fail($sformatf("%0d unknown or floating values", unknown_count));
    if (reset_value_errors != 0) fail($sformatf("%0d outputs away from their reset values during reset", reset_value_errors));
    if (failures == 0) begin
      $display("RESET_SIM PASS");
    end else begin
      $display("RESET_SIM FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
