// Cornflower-DEPKT top-level testbench
`timescale 1ns/1ps

module depkt_tb;

  localparam real VIDEO_PERIOD = 13.4815;
  localparam real SCRIPT_DELAY = 0.5;
  localparam real STREAM_DELAY = 1.0;
  localparam int WATCHDOG_CYCLES = 80000;
  localparam int INITIAL_RESET_CYCLES = 20;
  localparam int RESET_MIN_CYCLES = 16;
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int REGISTER_TIMEOUT = 1000;
  localparam int ROW_TIMEOUT_LINES = 8;
  localparam int SHIFT_SETTLE_CYCLES = 2;
  localparam real SHIFT_EDGE_TOLERANCE = 1.0;
  localparam real STOPPED_SETTLE_NS = 20.0;
  localparam real READY_SAMPLE_DELAY = 0.25;
  localparam real ENABLE_ARRIVAL_DELAY = 0.05;
  localparam real ENABLE_CUT_DELAY = 1.0;
  localparam int CAPTURE_RELEASE_GAIN = 2;
  localparam logic [19:0] BLANK = 20'h10200;
  localparam logic [31:0] ID_VALUE = 32'h4450_4B54;
  localparam logic [15:0] LEAD_RESET = 16'd2420;

  // clocks
  real core_period = 8.333;
  logic clk_core = 1'b0;
  logic clk_video = 1'b0;

  // resets and test inputs
  logic rst_core_n = 1'b1;
  logic rst_video_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  // ingress stream
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [1:0] s_axis_tdest = '0;

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // video outputs
  logic [19:0] vid0_data;
  logic [19:0] vid1_data;
  logic [19:0] vid2_data;
  logic [19:0] vid3_data;
  logic vid0_clk;
  logic vid1_clk;
  logic vid2_clk;
  logic vid3_clk;

  // register settings as written
  logic [3:0] enable_setting = '0;
  logic [3:0] format_setting = '0;
  logic [15:0] lead_setting [4] = '{LEAD_RESET, LEAD_RESET, LEAD_RESET, LEAD_RESET};
  bit write_pending = 1'b0;
  logic [11:0] pending_address = '0;
  logic [31:0] pending_data = '0;

  // port samples at each core clock edge
  logic valid_sample = 1'b0;
  logic ready_sample = 1'b0;
  logic last_sample = 1'b0;
  logic ack_sample = 1'b0;
  logic [31:0] rdata_sample = '0;
  int core_cycle = 0;

  // stream contents and progress
  int stream_cycle [$];
  logic [74:0] stream_beat [$];
  bit stream_loaded = 1'b0;
  bit playing = 1'b0;
  int stream_start = 0;
  int beat_index = 0;
  int beats_accepted = 0;
  int datagrams_accepted = 0;
  int first_offer = -1;
  int last_accept = -1;
  int stall_cycles = 0;

  // monitor outputs
  int rows_played [4];
  int blocks_open [4];
  logic settled;
  logic judge = 1'b0;
  logic video_judge = 1'b0;

  string test_name = "";
  int watchdog_cycles = WATCHDOG_CYCLES;
  bit failed = 1'b0;
  int reset_count = 0;
  logic [15:0] scan_pattern = 16'hACE1;

  // forwarded clock edges counted in scan shift and capture
  bit shift_counting = 1'b0;
  bit capture_counting = 1'b0;
  int shift_edges [4] = '{0, 0, 0, 0};
  bit capture_enabled [4] = '{0, 0, 0, 0};
  real core_edge_time = 0.0;

  // clocks held low for a reset in capture
  bit clocks_stopped = 1'b0;

  // clk_core edges from a core reset release to s_axis_tready
  bit ready_timing = 1'b0;
  bit release_in_capture = 1'b0;
  real core_release_time = 0.0;
  int ready_edges = 0;
  int functional_ready_edges = -1;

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
    .vid0_data     (vid0_data),
    .vid0_clk      (vid0_clk),
    .vid1_data     (vid1_data),
    .vid1_clk      (vid1_clk),
    .vid2_data     (vid2_data),
    .vid2_clk      (vid2_clk),
    .vid3_data     (vid3_data),
    .vid3_clk      (vid3_clk)
  );

  core_port_checker u_core_checker (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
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
    .judge         (judge),
    .settled       (settled)
  );

  video_monitor #(.CHANNEL(0)) u_video0 (
    .clk_core      (clk_core),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .clk_video     (clk_video),
    .vid_clk       (vid0_clk),
    .vid_data      (vid0_data),
    .rst_core_n    (rst_core_n),
    .rst_video_n   (rst_video_n),
    .enable        (enable_setting[0]),
    .format        (format_setting[0]),
    .lead          (lead_setting[0]),
    .core_period   (core_period),
    .judge         (video_judge),
    .rows_played   (rows_played[0]),
    .blocks_open   (blocks_open[0])
  );

  video_monitor #(.CHANNEL(1)) u_video1 (
    .clk_core      (clk_core),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .clk_video     (clk_video),
    .vid_clk       (vid1_clk),
    .vid_data      (vid1_data),
    .rst_core_n    (rst_core_n),
    .rst_video_n   (rst_video_n),
    .enable        (enable_setting[1]),
    .format        (format_setting[1]),
    .lead          (lead_setting[1]),
    .core_period   (core_period),
    .judge         (video_judge),
    .rows_played   (rows_played[1]),
    .blocks_open   (blocks_open[1])
  );

  video_monitor #(.CHANNEL(2)) u_video2 (
    .clk_core      (clk_core),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .clk_video     (clk_video),
    .vid_clk       (vid2_clk),
    .vid_data      (vid2_data),
    .rst_core_n    (rst_core_n),
    .rst_video_n   (rst_video_n),
    .enable        (enable_setting[2]),
    .format        (format_setting[2]),
    .lead          (lead_setting[2]),
    .core_period   (core_period),
    .judge         (video_judge),
    .rows_played   (rows_played[2]),
    .blocks_open   (blocks_open[2])
  );

  video_monitor #(.CHANNEL(3)) u_video3 (
    .clk_core      (clk_core),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .clk_video     (clk_video),
    .vid_clk       (vid3_clk),
    .vid_data      (vid3_data),
    .rst_core_n    (rst_core_n),
    .rst_video_n   (rst_video_n),
    .enable        (enable_setting[3]),
    .format        (format_setting[3]),
    .lead          (lead_setting[3]),
    .core_period   (core_period),
    .judge         (video_judge),
    .rows_played   (rows_played[3]),
    .blocks_open   (blocks_open[3])
  );

  // Report a failure and stop
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // Generate the core clock at the period given
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    forever begin
      #(core_period / 2.0);
      if (!clocks_stopped || clk_core)
        clk_core = ~clk_core;
    end
  end

  // Generate the video clock, offset from the core clock
  initial begin : video_clock
    #(2.9);
    forever begin
      #(VIDEO_PERIOD / 2.0);
      if (!clocks_stopped || clk_video)
        clk_video = ~clk_video;
    end
  end

  // Note the time of each core clock edge
  always @(posedge clk_core)
    core_edge_time = $realtime;

  // Count forwarded clock edges in scan shift and capture, each on a clk_core edge
  task automatic shift_edge(input int channel);
    real offset;
    if (!shift_counting && !capture_counting)
      return;

    // Measure from the nearest core edge, since both edges can fall in one time step
    offset = $realtime - core_edge_time;
    offset = offset - core_period * $floor(offset / core_period + 0.5);
    if (offset > SHIFT_EDGE_TOLERANCE || offset < -SHIFT_EDGE_TOLERANCE)
      fail($sformatf("test_mode_clock: vid%0d_clk rises %0.3f ns from a clk_core edge in %s", channel, offset,
                     shift_counting ? "scan shift" : "capture"));
    shift_edges[channel]++;
  endtask

  always @(posedge vid0_clk) shift_edge(0);
  always @(posedge vid1_clk) shift_edge(1);
  always @(posedge vid2_clk) shift_edge(2);
  always @(posedge vid3_clk) shift_edge(3);

  // Time s_axis_tready after each release of rst_core_n
  always @(posedge rst_core_n) begin
    ready_timing = 1'b1;
    release_in_capture = test_mode;
    core_release_time = $realtime;
    ready_edges = 0;
  end

  always @(negedge rst_core_n)
    ready_timing = 1'b0;

  // Count only the edges that the block saw with the reset released
  always @(posedge clk_core) begin
    #(READY_SAMPLE_DELAY);
    if (ready_timing && rst_core_n && core_release_time < core_edge_time) begin
      ready_edges++;
      if (s_axis_tready === 1'b1) begin
        ready_timing = 1'b0;
        check_ready_edges();
      end
    end
  end

  // capture_release: in capture no synchronizer delays the release, so ready comes two edges sooner
  task automatic check_ready_edges();
    if (!release_in_capture) begin
      functional_ready_edges = ready_edges;
      return;
    end
    if (functional_ready_edges < 0)
      fail("capture_release: no release in functional mode was timed before capture");
    $display("capture_release: s_axis_tready high %0d clk_core edges after the release, %0d in functional mode, %0.3f ns",
             ready_edges, functional_ready_edges, $realtime);
    if (ready_edges != functional_ready_edges - CAPTURE_RELEASE_GAIN)
      fail($sformatf("capture_release: s_axis_tready high %0d clk_core edges after a release in capture, expected %0d",
                     ready_edges, functional_ready_edges - CAPTURE_RELEASE_GAIN));
  endtask

  // Sample the ports at each core clock edge
  always @(posedge clk_core) begin
    valid_sample <= s_axis_tvalid;
    ready_sample <= s_axis_tready;
    last_sample <= s_axis_tlast;
    ack_sample <= reg_ack;
    rdata_sample <= reg_rdata;
    core_cycle <= core_cycle + 1;
  end

  // Stop a run that hangs, later for a long run that gives +watchdog_cycles
  initial
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = WATCHDOG_CYCLES;

  always @(posedge clk_core)
    if (core_cycle > watchdog_cycles)
      fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_cycles));

  // dr7_scan_held: scan inputs toggle with test_mode and scan_en held at 0
  always @(posedge clk_core) begin
    #(STREAM_DELAY);
    if (test_name != "idle") begin
      scan_pattern = {scan_pattern[14:0], scan_pattern[15] ^ scan_pattern[13] ^ scan_pattern[12] ^ scan_pattern[10]};
      scan_in = scan_pattern[10:0];
    end
  end

  // Apply a register write when it is acknowledged
  always @(posedge reg_ack)
    if (write_pending && rst_core_n) begin
      apply_write(pending_address, pending_data);
      write_pending = 1'b0;
    end

  // Track the fields that the monitors need
  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data);
    int channel;
    channel = int'(address[11:8]) - 1;
    if (channel < 0 || channel > 3)
      return;
    if (address[7:2] == 6'h00) begin
      enable_setting[channel] = data[0];
      format_setting[channel] = data[1];
      if (capture_counting && data[0])
        capture_enabled[channel] = 1'b1;
    end else if (address[7:2] == 6'h01) begin
      lead_setting[channel] = data[15:0];
    end
  endfunction

  // Return the settings to their reset values
  function automatic void clear_settings();
    enable_setting = '0;
    format_setting = '0;
    for (int channel = 0; channel < 4; channel++)
      lead_setting[channel] = LEAD_RESET;
    write_pending = 1'b0;
  endfunction

  // Play the stream, one beat per cycle at most
  always @(posedge clk_core) begin : stream_player
    #(STREAM_DELAY);
    if (valid_sample && ready_sample) begin
      beats_accepted++;
      if (last_sample)
        datagrams_accepted++;
      last_accept = core_cycle;
      beat_index++;
    end else if (valid_sample && settled) begin
      stall_cycles++;
    end
    if (valid_sample && first_offer < 0)
      first_offer = core_cycle;
    if (playing && beat_index < stream_beat.size() && core_cycle - stream_start >= stream_cycle[beat_index]) begin
      {s_axis_tdest, s_axis_tlast, s_axis_tkeep, s_axis_tdata} = stream_beat[beat_index];
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  // Wait for the next core cycle
  task automatic next_cycle();
    @(posedge clk_core);
    #(SCRIPT_DELAY);
  endtask

  // Give the argument kinds of a script command
  function automatic string command_shape(input string command);
    case (command)
      "write": return "hh";
      "read": return "hhh";
      "wait": return "d";
      "wait_rows": return "dd";
      "reset": return "wd";
      "enable_reset": return "dd";
      "shift", "capture": return "d";
      "offer": return "ddhx";
      "expect_stop", "check_stop": return "d";
      "stream", "wait_stream", "reset_stopped", "figures", "end": return "";
      default: return "?";
    endcase
  endfunction

  // Check that each word has the kind that its command expects
  function automatic bit words_match(input bench_text::word_list_t words, input string shape);
    if (shape == "?" || words.size() != shape.len() + 1)
      return 1'b0;
    for (int index = 0; index < shape.len(); index++) begin
      if (shape[index] == "h" && !bench_text::is_hex(words[index + 1], 8))
        return 1'b0;
      if (shape[index] == "d" && !bench_text::is_decimal(words[index + 1]))
        return 1'b0;
      if (shape[index] == "x" && !bench_text::is_hex(words[index + 1], 16))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Read one hexadecimal word
  function automatic logic [63:0] hex_value(input string word);
    logic [63:0] value;
    value = '0;
    void'($sscanf(word, "%h", value));
    return value;
  endfunction

  // Read stream.txt into memory
  task automatic load_stream(input string path);
    bench_text::word_list_t words;
    string text;
    int file;
    int line_number;
    int cycle;
    int dest;
    int last;
    logic [7:0] keep;
    logic [63:0] data;

    file = $fopen(path, "r");
    if (file == 0)
      return;
    line_number = 0;
    while ($fgets(text, file) > 0) begin
      line_number++;
      words = bench_text::split(text);
      if (words.size() == 0)
        continue;
      if (words.size() != 5 || !bench_text::is_decimal(words[0]) || !bench_text::is_decimal(words[1]) || !bench_text::is_decimal(words[2])
          || words[3].len() != 2 || !bench_text::is_hex(words[3], 2) || words[4].len() != 16 || !bench_text::is_hex(words[4], 16))
        fail($sformatf("case file %s line %0d is not a beat", path, line_number));
      cycle = words[0].atoi();
      dest = words[1].atoi();
      last = words[2].atoi();
      keep = hex_value(words[3])[7:0];
      data = hex_value(words[4]);
      if (dest > 3 || last > 1)
        fail($sformatf("case file %s line %0d is not a beat", path, line_number));
      stream_cycle.push_back(cycle);
      stream_beat.push_back({dest[1:0], last[0], keep, data});
    end
    $fclose(file);
    stream_loaded = 1'b1;
    $display("stream: %0d beats loaded", stream_beat.size());
  endtask

  // Run one register access on the four-phase handshake
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] value);
    next_cycle();
    reg_write = write;
    reg_addr = address;
    if (write) begin
      reg_wdata = data;
      pending_address = address;
      pending_data = data;
      write_pending = 1'b1;
    end
    reg_req = 1'b1;
    finish_access(value);
  endtask

  // Wait for reg_ack, then drop the request
  task automatic finish_access(output logic [31:0] value);
    int cycles;
    cycles = 0;
    do begin
      next_cycle();
      cycles++;
      if (cycles > REGISTER_TIMEOUT)
        fail($sformatf("register access to %03h not acknowledged", reg_addr));
    end while (!ack_sample);
    value = rdata_sample;
    reg_req = 1'b0;
    do begin
      next_cycle();
      cycles++;
      if (cycles > REGISTER_TIMEOUT)
        fail($sformatf("reg_ack stays high after the access to %03h", reg_addr));
    end while (ack_sample);
  endtask

  // Assert a reset between clock edges, hold it, and access the block right after
  task automatic apply_reset(input string which, input int cycles);
    real phase;

    if (which != "core" && which != "video" && which != "both")
      fail($sformatf("case asks for an unknown reset '%s'", which));
    if (cycles < RESET_MIN_CYCLES)
      fail($sformatf("case asks for a reset of %0d clk_video cycles, below the specification's %0d", cycles, RESET_MIN_CYCLES));

    // Vary the phase against clk_core from one reset to the next
    reset_count++;
    phase = 1.5 + reset_count * 2.377;
    phase = phase - (core_period - 2.5) * $floor(phase / (core_period - 2.5));
    @(posedge clk_core);
    #(phase);
    hold_reset(which, cycles);
  endtask

  // Assert a reset now, hold it for its length, and access the block in the first cycle after
  task automatic hold_reset(input string which, input int cycles);
    bit core;
    bit video;
    logic [31:0] value;

    core = (which == "core" || which == "both");
    video = (which == "video" || which == "both");
    if (core) begin
      rst_core_n = 1'b0;
      clear_settings();
    end
    if (video)
      rst_video_n = 1'b0;
    $display("reset %s asserted for %0d clk_video cycles, %0.3f ns", which, cycles, $realtime);

    // Resume the output checks that test mode stopped, once the reset has settled
    if (!judge || !video_judge)
      fork
        #(RESET_SETTLE_CYCLES * VIDEO_PERIOD) begin
          judge = 1'b1;
          video_judge = 1'b1;
        end
      join_none

    // Raise a read of ID during a core reset and hold it across the release
    if (core) begin
      #(2.0 * VIDEO_PERIOD);
      reg_write = 1'b0;
      reg_addr = 12'h000;
      reg_req = 1'b1;
      #((cycles - 2) * VIDEO_PERIOD);
    end else begin
      #(cycles * VIDEO_PERIOD);
    end
    rst_core_n = 1'b1;
    rst_video_n = 1'b1;
    $display("reset %s released, %0.3f ns", which, $realtime);

    if (core)
      finish_access(value);
    else
      register_access(1'b0, 12'h000, 32'h0, value);
    if (value !== ID_VALUE)
      fail($sformatf("reset_first_access: ID read %08h right after the reset, expected %08h", value, ID_VALUE));
  endtask

  // Set ENABLE of one channel and cut it short with a core reset
  // The reset falls just after the first clk_video edge that follows the given number of
  // clk_core cycles after reg_ack rose. Once ENABLE has reached the output stage by then,
  // that edge is the only one to see it, so the stage's synchronizer holds it for one cycle.
  task automatic enable_reset(input int channel, input int cycles);
    logic [11:0] address;
    real acknowledged;
    real remaining;

    if (channel > 3)
      fail($sformatf("case asks for ENABLE of channel %0d", channel));
    address = 12'((channel + 1) << 8);
    next_cycle();
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = 32'h0000_0001;
    pending_address = address;
    pending_data = 32'h0000_0001;
    write_pending = 1'b1;
    reg_req = 1'b1;

    // Take the acknowledge as it rises and drop the request at the next edge, which
    // can fall inside the reset. The watchdog stops a run that gets no acknowledge.
    wait (reg_ack === 1'b1);
    acknowledged = $realtime;
    fork
      begin
        next_cycle();
        reg_req = 1'b0;
      end
    join_none

    // Wait from the acknowledge, then for the next clk_video edge
    remaining = acknowledged + cycles * core_period + ENABLE_ARRIVAL_DELAY - $realtime;
    if (remaining > 0.0)
      #(remaining);
    @(posedge clk_video);
    #(ENABLE_CUT_DELAY);
    $display("enable_reset: ENABLE of channel %0d cut %0.3f ns after reg_ack", channel, $realtime - acknowledged);
    hold_reset("core", RESET_MIN_CYCLES);
  endtask

  // Shift with both test controls high, then reset both domains
  // The test multiplexers clock every video tree from clk_core in scan shift, so each
  // vidN_clk must follow it. The output checks stay off until the reset has settled.
  // Both resets are held through the shift, because on a gate netlist the partitions'
  // chains really shift and would pulse credit_return into the top's counters.
  task automatic scan_shift(input int cycles);
    if (cycles < 1)
      fail("case asks for a scan shift of no cycles");
    if (test_mode)
      fail("case asks for a scan shift in capture");
    judge = 1'b0;
    video_judge = 1'b0;
    next_cycle();
    rst_core_n = 1'b0;
    rst_video_n = 1'b0;
    clear_settings();
    test_mode = 1'b1;
    scan_en = 1'b1;
    $display("shift: test_mode and scan_en high for %0d clk_core cycles, %0.3f ns", cycles, $realtime);
    repeat (SHIFT_SETTLE_CYCLES) next_cycle();

    // Count the forwarded clock edges
    for (int channel = 0; channel < 4; channel++)
      shift_edges[channel] = 0;
    shift_counting = 1'b1;
    repeat (cycles) next_cycle();
    shift_counting = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    next_cycle();
    rst_core_n = 1'b1;
    rst_video_n = 1'b1;

    // dr7_shift_clock: every forwarded clock runs on clk_core in scan shift
    for (int channel = 0; channel < 4; channel++)
      if (shift_edges[channel] != cycles)
        fail($sformatf("dr7_shift_clock: vid%0d_clk rose %0d times in %0d clk_core cycles of scan shift", channel, shift_edges[channel], cycles));
    $display("shift: every vidN_clk rose %0d times, %0.3f ns", cycles, $realtime);
    apply_reset("both", RESET_MIN_CYCLES);
  endtask

  // Enter capture with both resets held, because every video tree changes its clock
  task automatic capture_begin();
    if (test_mode)
      fail("case enters capture twice");
    video_judge = 1'b0;
    next_cycle();
    rst_core_n = 1'b0;
    rst_video_n = 1'b0;
    clear_settings();
    test_mode = 1'b1;
    scan_en = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      shift_edges[channel] = 0;
      capture_enabled[channel] = 1'b0;
    end
    repeat (SHIFT_SETTLE_CYCLES) next_cycle();
    capture_counting = 1'b1;
    rst_core_n = 1'b1;
    rst_video_n = 1'b1;
    $display("capture: test_mode high, scan_en low, resets released, %0.3f ns", $realtime);
  endtask

  // Leave capture through a reset of both domains at minimum length
  task automatic capture_end();
    if (!test_mode)
      fail("case leaves capture without entering it");
    next_cycle();
    rst_core_n = 1'b0;
    rst_video_n = 1'b0;
    capture_counting = 1'b0;
    test_mode = 1'b0;

    // test_mode_clock: an enabled channel's vidN_clk runs on clk_core, the others stay low
    for (int channel = 0; channel < 4; channel++) begin
      if (capture_enabled[channel] && shift_edges[channel] == 0)
        fail($sformatf("test_mode_clock: vid%0d_clk never rose in capture with ENABLE at 1", channel));
      if (!capture_enabled[channel] && shift_edges[channel] != 0)
        fail($sformatf("test_mode_clock: vid%0d_clk rose %0d times in capture with ENABLE at 0", channel, shift_edges[channel]));
    end
    $display("capture: vidN_clk rose %0d %0d %0d %0d times, %0.3f ns", shift_edges[0], shift_edges[1], shift_edges[2], shift_edges[3], $realtime);
    apply_reset("both", RESET_MIN_CYCLES);
  endtask

  // Pulse both resets in capture with every clock stopped low
  task automatic reset_stopped();
    if (!test_mode)
      fail("case stops the clocks outside capture");
    next_cycle();
    clocks_stopped = 1'b1;
    @(negedge clk_core);
    #(STOPPED_SETTLE_NS);
    rst_core_n = 1'b0;
    rst_video_n = 1'b0;
    clear_settings();
    $display("reset_stopped: both resets asserted with the clocks stopped, %0.3f ns", $realtime);
    #(STOPPED_SETTLE_NS);

    // stopped_reset_outputs: a reset in capture acts without a clock edge
    if (s_axis_tready !== 1'b0 || reg_ack !== 1'b0)
      fail($sformatf("stopped_reset_outputs: s_axis_tready %b reg_ack %b with the clocks stopped", s_axis_tready, reg_ack));
    if ({vid0_clk, vid1_clk, vid2_clk, vid3_clk} !== 4'b0000)
      fail($sformatf("stopped_reset_outputs: vidN_clk %b%b%b%b with the clocks stopped", vid3_clk, vid2_clk, vid1_clk, vid0_clk));
    if (vid0_data !== BLANK || vid1_data !== BLANK || vid2_data !== BLANK || vid3_data !== BLANK)
      fail($sformatf("stopped_reset_outputs: vidN_data %05h %05h %05h %05h with the clocks stopped", vid0_data, vid1_data, vid2_data, vid3_data));
    rst_core_n = 1'b1;
    rst_video_n = 1'b1;
    #(STOPPED_SETTLE_NS);
    clocks_stopped = 1'b0;
    $display("reset_stopped: resets released, clocks restarted, %0.3f ns", $realtime);
  endtask

  // Queue one beat behind any that the stream still holds
  task automatic offer_beat(input int dest, input int last, input logic [7:0] keep, input logic [63:0] data);
    if (dest > 3 || last > 1)
      fail("case offers a beat with a bad tdest or tlast");
    if (!playing) begin
      stream_start = core_cycle;
      playing = 1'b1;
    end
    stream_cycle.push_back(core_cycle - stream_start);
    stream_beat.push_back({dest[1:0], last[0], keep, data});
  endtask

  // Print the rate figures of the stream so far
  task automatic print_figures();
    int cycles;
    cycles = (first_offer < 0 || last_accept < 0) ? 0 : last_accept - first_offer + 1;
    $display("FIGURE burst_cycles %0d", cycles);
    $display("FIGURE burst_words %0d", beats_accepted);
    $display("FIGURE burst_datagrams %0d", datagrams_accepted);

    // dr9_burst_rate: one word per cycle plus at most one cycle per datagram
    if (cycles - beats_accepted - datagrams_accepted > 0)
      fail($sformatf("dr9_burst_rate: %0d cycles for %0d words in %0d datagrams", cycles, beats_accepted, datagrams_accepted));
  endtask

  // Wait until every beat is accepted
  task automatic wait_stream();
    int deadline;
    if (!playing)
      fail("case waits for a stream that was not started");
    deadline = stream_start + 4 * stream_cycle.size() + 4000;
    foreach (stream_cycle[index])
      if (stream_start + stream_cycle[index] + 4 * stream_cycle.size() + 4000 > deadline)
        deadline = stream_start + stream_cycle[index] + 4 * stream_cycle.size() + 4000;
    while (beat_index < stream_beat.size()) begin
      next_cycle();
      if (core_cycle > deadline)
        fail($sformatf("wait_stream: %0d of %0d beats accepted", beat_index, stream_beat.size()));
    end
    $display("stream: all %0d beats accepted, %0d datagrams", beats_accepted, datagrams_accepted);
  endtask

  // Wait until a channel has played more active lines
  task automatic wait_rows(input int channel, input int count);
    int target;
    int blanking_lines;
    int fields;
    real deadline;
    if (channel < 0 || channel > 3 || count < 0)
      fail($sformatf("case asks for rows of channel %0d", channel));
    target = rows_played[channel] + count;

    // Allow the vertical blanking of every field that the wait can cross
    blanking_lines = format_setting[channel] ? 30 : 45;
    fields = count / (format_setting[channel] ? 720 : 540) + 1;
    deadline = $realtime + (count + ROW_TIMEOUT_LINES + blanking_lines * fields) * (format_setting[channel] ? 1650 : 2200) * VIDEO_PERIOD;
    while (rows_played[channel] < target) begin
      next_cycle();
      if ($realtime > deadline)
        fail($sformatf("wait_rows: channel %0d played %0d of %0d rows", channel, count - (target - rows_played[channel]), count));
    end
  endtask

  // Arm a channel's monitor for a stop inside a timing reference
  task automatic expect_stop(input int channel);
    case (channel)
      0: u_video0.expect_stop();
      1: u_video1.expect_stop();
      2: u_video2.expect_stop();
      3: u_video3.expect_stop();
      default: fail($sformatf("case expects a stop on channel %0d", channel));
    endcase
  endtask

  // Check that the armed stop was seen and left UNDERRUN clear
  // A group due with an empty FIFO before the stop shows black, which has the value of
  // flat blanking, so only UNDERRUN tells such a stop after the SAV from one inside it.
  task automatic check_stop(input int channel);
    bit armed;
    bit seen;
    logic [11:0] address;
    logic [31:0] value;

    case (channel)
      0: u_video0.claim_stop(armed, seen);
      1: u_video1.claim_stop(armed, seen);
      2: u_video2.claim_stop(armed, seen);
      3: u_video3.claim_stop(armed, seen);
      default: fail($sformatf("case checks a stop on channel %0d", channel));
    endcase

    // stop_in_reference: the armed stop was judged, and no group was due before it
    if (armed) begin
      fail($sformatf("stop_in_reference: channel %0d has not stopped since expect_stop", channel));
      return;
    end
    if (!seen) begin
      fail($sformatf("stop_in_reference: channel %0d was never armed by expect_stop", channel));
      return;
    end
    address = 12'(((channel + 1) << 8) | 12'h00C);
    register_access(1'b0, address, 32'h0, value);
    if (value[1]) begin
      fail($sformatf("stop_in_reference: channel %0d reads UNDERRUN (STATUS %08h) after its stop, so a group was due before the stop, which fell after the SAV",
                     channel, value));
      return;
    end
    $display("stop_in_reference: channel %0d stopped inside a timing reference or on the sample after it, STATUS %08h, %0.3f ns",
             channel, value, $realtime);
  endtask

  // Check the end of the run
  task automatic end_run();
    int open;

    // Give no verdict twice, since the script can reach its end in the cycle of a failure
    if (failed)
      return;
    open = 0;
    for (int channel = 0; channel < 4; channel++)
      open += blocks_open[channel];
    if (open > 0) begin
      u_video0.list_open_blocks();
      u_video1.list_open_blocks();
      u_video2.list_open_blocks();
      u_video3.list_open_blocks();
      fail($sformatf("expected_rows: %0d expected rows were not played", open));
      return;
    end
    if (test_name == "backpressure" && stall_cycles == 0) begin
      fail("backpressure_seen: s_axis_tready never fell while a beat was offered");
      return;
    end
    $display("end: %0d beats, %0d datagrams, %0d cycles with a beat held, rows played %0d %0d %0d %0d",
             beats_accepted, datagrams_accepted, stall_cycles, rows_played[0], rows_played[1], rows_played[2], rows_played[3]);
    $display("BENCH PASS");
    $finish;
  endtask

  // Run the case script
  initial begin : script
    bench_text::word_list_t words;
    string folder;
    string text;
    string command;
    int file;
    int line_number;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    folder = {"tests/cases/", test_name, "/"};
    load_stream({folder, "stream.txt"});
    file = $fopen({folder, "script.txt"}, "r");
    if (file == 0)
      fail($sformatf("case file %sscript.txt not found", folder));

    // Pulse both resets twice at power-up
    // The first pulse brings every reset synchronizer to a known level, so the
    // second gives each asynchronous clear a real edge even from a random start.
    #(0.5);
    rst_core_n = 1'b0;
    rst_video_n = 1'b0;
    #(INITIAL_RESET_CYCLES * VIDEO_PERIOD);
    rst_core_n = 1'b1;
    rst_video_n = 1'b1;
    #(INITIAL_RESET_CYCLES * VIDEO_PERIOD);
    rst_core_n = 1'b0;
    rst_video_n = 1'b0;
    #(RESET_SETTLE_CYCLES * VIDEO_PERIOD);
    judge = 1'b1;
    video_judge = 1'b1;
    #((INITIAL_RESET_CYCLES - RESET_SETTLE_CYCLES) * VIDEO_PERIOD);
    rst_core_n = 1'b1;
    rst_video_n = 1'b1;
    $display("test %s: resets released, %0.3f ns", test_name, $realtime);

    line_number = 0;
    while ($fgets(text, file) > 0) begin
      line_number++;
      words = bench_text::split(text);
      if (words.size() == 0)
        continue;
      command = words[0];
      if (!words_match(words, command_shape(command)))
        fail($sformatf("script line %0d cannot be read: %s", line_number, bench_text::join_words(words)));
      $display("[%0.1f ns] %0d: %s", $realtime, line_number, bench_text::join_words(words));

      // Register write
      if (command == "write") begin
        address = hex_value(words[1])[31:0];
        data = hex_value(words[2])[31:0];
        register_access(1'b1, address[11:0], data, value);

      // Register read and compare
      end else if (command == "read") begin
        address = hex_value(words[1])[31:0];
        data = hex_value(words[2])[31:0];
        mask = hex_value(words[3])[31:0];
        register_access(1'b0, address[11:0], 32'h0, value);
        if ((value & mask) !== (data & mask))
          fail($sformatf("register_read: %03h read %08h, expected %08h under mask %08h", address[11:0], value, data, mask));

      // Start the stream
      end else if (command == "stream") begin
        if (!stream_loaded)
          fail($sformatf("case file %sstream.txt not found", folder));
        if (playing)
          fail("case starts the stream twice");
        @(posedge clk_core);
        #(SCRIPT_DELAY);
        stream_start = core_cycle;
        playing = 1'b1;

      end else if (command == "wait_stream") begin
        wait_stream();

      end else if (command == "wait") begin
        repeat (words[1].atoi()) next_cycle();

      end else if (command == "wait_rows") begin
        wait_rows(words[1].atoi(), words[2].atoi());

      end else if (command == "reset") begin
        apply_reset(words[1], words[2].atoi());

      end else if (command == "enable_reset") begin
        enable_reset(words[1].atoi(), words[2].atoi());

      end else if (command == "shift") begin
        scan_shift(words[1].atoi());

      end else if (command == "capture") begin
        if (words[1].atoi() != 0)
          capture_begin();
        else
          capture_end();

      end else if (command == "reset_stopped") begin
        reset_stopped();

      end else if (command == "offer") begin
        offer_beat(words[1].atoi(), words[2].atoi(), hex_value(words[3])[7:0], hex_value(words[4]));

      end else if (command == "figures") begin
        print_figures();

      end else if (command == "expect_stop") begin
        expect_stop(words[1].atoi());

      end else if (command == "check_stop") begin
        check_stop(words[1].atoi());

      end else if (command == "end") begin
        end_run();
        break;

      end
    end
    if (command != "end")
      fail("script ended without end");
  end

endmodule
