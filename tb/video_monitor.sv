// BT.1120 output monitor
`timescale 1ns/1ps

module video_monitor #(
  parameter int CHANNEL = 0
) (
  input  logic        clk_core,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tdest,
  input  logic        clk_video,
  input  logic        vid_clk,
  input  logic [19:0] vid_data,
  input  logic        rst_core_n,
  input  logic        rst_video_n,
  input  logic        enable,
  input  logic        format,
  input  logic [15:0] lead,
  input  real         core_period,
  input  logic        judge,
  output int          rows_played,
  output int          blocks_open
);

  localparam real VIDEO_PERIOD = 13.4815;
  localparam real EDGE_TOLERANCE = 1.0;
  localparam int VIDEO_RESET_SETTLE = 1;

  // Give rst_core_n 8 clk_video cycles to reach the outputs, because it enters
  // the video domain as a synchronous clear through a two-stage synchronizer.
  localparam int CORE_RESET_SETTLE = 8;

  localparam int CLOCK_CHANGE_CYCLES = 16;
  localparam int CONFIG_DELAY_CYCLES = 4;
  localparam int LEAD_TOLERANCE = 8;

  // Allow for the skid buffer, parser and dispatch ahead of the lock, and for
  // the lock synchronizer and output registers after it.
  localparam int LOCK_PIPELINE_CORE = 100;
  localparam int LOCK_PIPELINE_VIDEO = 20;

  // Hold the lead of the second field in 1080i inside the two-line write window,
  // from the smallest LEAD that the specification supports
  localparam int SECOND_LEAD_MIN = 1100;
  localparam int SECOND_LEAD_MAX = 2 * 2200;

  localparam logic [19:0] BLANK = 20'h10200;
  localparam logic [19:0] REFERENCE_START = 20'hFFFFF;

  typedef enum int {UNLOCKED, REFERENCE, SEEKING, LOCKED} raster_state_t;

  // expected rows
  logic [19:0] expected_samples [$];
  int block_base [int];
  int block_size [int];
  bit block_done [int];
  int showings [int];

  // row 0 arrivals on the stream
  real row_zero_arrivals [$];
  real second_field_arrivals [$];
  real lock_time = 0.0;
  real first_lead = 0.0;
  int word_index = 0;
  bit datagram_valid = 1'b0;
  bit more_headers = 1'b0;

  // raster state
  raster_state_t state = UNLOCKED;
  logic raster_format = 1'b0;
  int raster_lead = 2420;
  int position = 0;
  int line = 0;
  int reference_word = 0;
  int seek_samples = 0;
  bit seek_known = 1'b0;
  logic seek_field = 1'b0;
  logic seek_vertical = 1'b1;
  bit comparing = 1'b0;
  int compare_block = 0;
  int compare_base = 0;
  logic row_field = 1'b0;
  int row_number = 0;
  int row_showing = 0;
  bit after_reset = 1'b0;

  // last whole timing reference, for a stop that the case places inside one
  logic reference_vertical = 1'b1;
  int reference_line = 0;
  int shown_after_reference = -1;
  int samples_after_reference = 0;
  bit stop_armed = 1'b0;
  bit stop_seen = 1'b0;
  bit stop_by_enable = 1'b0;

  // clock and reset tracking
  logic reset_active;
  bit stop_checked = 1'b1;
  real last_clock_rise = -1.0e9;
  real last_video_rise = -1.0e9;
  real last_data_change = -1.0e9;
  real enable_time = 0.0;
  real enable_rise_time = 0.0;
  real core_reset_time = 0.0;
  real video_reset_time = 0.0;
  real reset_release_time = 0.0;
  real judge_time = 0.0;
  logic [19:0] previous_sample [2] = '{BLANK, BLANK};

  assign reset_active = !rst_core_n || !rst_video_n;

  // Report a failure and stop
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (channel %0d, %0.3f ns)", reason, CHANNEL, $realtime);
    $finish;
  endtask

  // Name a raster failure between a reset and the next lock
  task automatic raster_fail(input string reason);
    if (after_reset)
      fail({"dr5_reset_relock, ", reason});
    else
      fail(reason);
  endtask

  // Expect the next end of the raster to be a stop inside a timing reference:
  // an SAV for an unlock, an EAV or SAV for ENABLE falling
  task automatic expect_stop();
    stop_armed = 1'b1;
    stop_seen = 1'b0;
    stop_by_enable = 1'b0;
    $display("channel %0d: the next stop must fall inside a timing reference, %0.3f ns", CHANNEL, $realtime);
  endtask

  // Judge an armed stop where flat blanking replaces a timing reference
  // A stop on words 1 to 3 of an SAV finishes the SAV and blanks the rest of its line,
  // and so does a stop on the first active sample. The ports cannot tell these four
  // apart, so the check takes them all. The SAV must open an active line, because only
  // a group shown after it reveals a later stop.
  task automatic judge_stop(input logic h);
    string window;
    if (!stop_armed || state != LOCKED)
      return;

    // stop_in_reference: ENABLE fell before a reference, which the output left flat
    if (stop_by_enable) begin
      raster_fail($sformatf("stop_in_reference: the %s of line %0d was flat, so ENABLE fell before it", reference_name(h), line));
      return;
    end
    window = "(the check takes a stop from word 1 of an SAV to the first active sample after it, which the ports show alike)";

    // stop_in_reference: the armed stop falls inside the SAV of an active line
    if (!h) begin
      raster_fail($sformatf("stop_in_reference: the SAV of line %0d was flat, so the stop fell before it %s", line, window));
    end else if (reference_vertical) begin
      raster_fail($sformatf("stop_in_reference: the last whole SAV was on blanking line %0d, where no sample places the stop %s",
                            reference_line, window));
    end else if (shown_after_reference >= 0) begin
      raster_fail($sformatf("stop_in_reference: line %0d showed samples up to sample %0d after its SAV, so the stop fell after the SAV %s",
                            reference_line, shown_after_reference, window));
    end else begin
      stop_armed = 1'b0;
      stop_seen = 1'b1;
      $display("stop_in_reference: channel %0d kept the SAV of line %0d whole and blanked the rest of the line, %0.3f ns",
               CHANNEL, reference_line, $realtime);
    end
  endtask

  // Judge an armed stop where the forwarded clock stopped after ENABLE fell
  // ENABLE falling on words 1 to 3 of a reference or on the sample after it leaves the
  // whole reference and then the stage's three cycles of blanking at the ports, so the
  // check takes a stop that shows only blanking for at most three samples after the
  // last word of a whole reference.
  task automatic judge_enable_stop();
    string window;
    window = "(the check takes a stop at most three samples of blanking after the last word of a whole reference)";

    // stop_in_reference: the clock stopped just after a whole reference, with nothing shown after it
    if (state != LOCKED) begin
      raster_fail($sformatf("stop_in_reference: no raster was running when ENABLE stopped the clock %s", window));
    end else if (shown_after_reference >= 0) begin
      raster_fail($sformatf("stop_in_reference: line %0d showed samples up to sample %0d after its last whole reference, so ENABLE fell after it %s",
                            line, shown_after_reference, window));
    end else if (samples_after_reference > 3) begin
      raster_fail($sformatf("stop_in_reference: the clock stopped %0d samples after the last whole reference, on line %0d, so ENABLE fell after it %s",
                            samples_after_reference, line, window));
    end else begin
      stop_armed = 1'b0;
      stop_seen = 1'b1;
      $display("stop_in_reference: channel %0d finished the reference before line %0d sample %0d and blanked %0d samples before its clock stopped, %0.3f ns",
               CHANNEL, line, position, samples_after_reference, $realtime);
    end
  endtask

  // Report whether the armed stop is still awaited or was seen, and clear it
  task automatic claim_stop(output bit armed, output bit seen);
    armed = stop_armed;
    seen = stop_seen;
    stop_seen = 1'b0;
  endtask

  // Fail an armed stop on a raster that ends otherwise
  task automatic refuse_stop(input string reason);
    if (stop_armed && state == LOCKED)
      raster_fail($sformatf("stop_in_reference: the raster ended on %s, not on a stop inside a reference", reason));
  endtask

  // Raster geometry
  function automatic int line_samples(input logic fmt);
    return fmt ? 1650 : 2200;
  endfunction

  function automatic int sav_position(input logic fmt);
    return fmt ? 366 : 276;
  endfunction

  function automatic int active_position(input logic fmt);
    return fmt ? 370 : 280;
  endfunction

  function automatic int frame_lines(input logic fmt);
    return fmt ? 750 : 1125;
  endfunction

  function automatic int first_active_line(input logic fmt, input logic field);
    if (fmt) return 26;
    return field ? 584 : 21;
  endfunction

  function automatic logic line_vertical(input logic fmt, input int number);
    if (fmt) return !(number >= 26 && number <= 745);
    return !((number >= 21 && number <= 560) || (number >= 584 && number <= 1123));
  endfunction

  function automatic logic line_field(input logic fmt, input int number);
    return !fmt && number >= 564;
  endfunction

  function automatic logic [19:0] reference_word_value(input logic f, input logic v, input logic h);
    logic [9:0] xyz;
    xyz = {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
    return {xyz, xyz};
  endfunction

  function automatic string reference_name(input logic h);
    if (h)
      return "EAV";
    return "SAV";
  endfunction

  function automatic bit valid_xyz(input logic [19:0] sample);
    return sample == reference_word_value(sample[18], sample[17], sample[16]);
  endfunction

  function automatic string format_name(input logic fmt);
    if (fmt)
      return "720p";
    return "1080i";
  endfunction

  function automatic string stop_cause();
    if (reset_active)
      return "during a reset";
    return "with ENABLE at 0";
  endfunction

  // Load the expected rows
  initial begin : load_expected
    bench_text::word_list_t words;
    string test_name;
    string path;
    string text;
    int file;
    int line_number;
    int current;
    int field;
    int row;
    int showing;
    logic [19:0] value;

    test_name = "";
    line_number = 0;
    current = -1;
    rows_played = 0;
    blocks_open = 0;
    if ($value$plusargs("test=%s", test_name)) begin
      path = $sformatf("tests/cases/%s/expect%0d.txt", test_name, CHANNEL);
      file = $fopen(path, "r");
      if (file != 0) begin
        while ($fgets(text, file) > 0) begin
          line_number++;
          words = bench_text::split(text);
          if (words.size() == 0)
            continue;
          if (words[0] == "row") begin
            if (words.size() != 4 || !bench_text::is_decimal(words[1]) || !bench_text::is_decimal(words[2]) || !bench_text::is_decimal(words[3]))
              fail($sformatf("case file %s line %0d is not a row header", path, line_number));
            field = words[1].atoi();
            row = words[2].atoi();
            showing = words[3].atoi();
            if (field > 1 || row > 719 || showing < 1)
              fail($sformatf("case file %s line %0d is not a row header", path, line_number));
            current = (showing << 11) | (field << 10) | row;
            if (block_base.exists(current))
              fail($sformatf("case file %s line %0d repeats row %0d %0d %0d", path, line_number, field, row, showing));
            block_base[current] = expected_samples.size();
            block_size[current] = 0;
            block_done[current] = 1'b0;
            blocks_open++;
          end else begin
            if (current < 0 || words.size() != 1 || words[0].len() != 5 || !bench_text::is_hex(words[0], 5))
              fail($sformatf("case file %s line %0d is not a sample", path, line_number));
            void'($sscanf(words[0], "%h", value));
            expected_samples.push_back(value);
            block_size[current]++;
          end
        end
        $fclose(file);
        foreach (block_size[key])
          if (block_size[key] != 1920 && block_size[key] != 1280)
            fail($sformatf("case file %s: row %0d %0d %0d holds %0d samples", path, (key >> 10) & 1, key & 1023, key >> 11, block_size[key]));
        $display("channel %0d: %0d expected rows loaded", CHANNEL, blocks_open);
      end
    end
  end

  // List the rows that were never compared
  task automatic list_open_blocks();
    foreach (block_base[key])
      if (!block_done[key])
        $display("channel %0d: expected row F%0d R%0d showing %0d was not played", CHANNEL, (key >> 10) & 1, key & 1023, key >> 11);
  endtask

  // Leave the current raster
  task automatic drop_raster(input string reason);
    if (state == LOCKED || state == SEEKING)
      $display("channel %0d: raster ends at line %0d sample %0d (%s), %0.3f ns", CHANNEL, line, position, reason, $realtime);
    state = UNLOCKED;
    comparing = 1'b0;
  endtask

  // Start a new raster at its first timing reference
  task automatic begin_reference();
    state = REFERENCE;
    reference_word = 1;
    seek_samples = 0;
    seek_known = 1'b0;
    raster_format = format;
    raster_lead = int'(lead);
    comparing = 1'b0;
  endtask

  // Check row 0 against the arrival of its first segment
  task automatic check_lock_time(input real first_active);
    real latest;
    real limit;
    latest = -1.0;
    foreach (row_zero_arrivals[index])
      if (row_zero_arrivals[index] <= first_active - raster_lead * VIDEO_PERIOD)
        latest = row_zero_arrivals[index];
    if (latest < 0.0)
      raster_fail($sformatf("lock_time: row 0 shown at %0.3f ns, LEAD %0d after no segment of row 0", first_active, raster_lead));
    limit = raster_lead * VIDEO_PERIOD + LOCK_PIPELINE_CORE * core_period + LOCK_PIPELINE_VIDEO * VIDEO_PERIOD;
    if (first_active - latest > limit)
      raster_fail($sformatf("lock_time: row 0 shown %0.3f ns after its segment arrived, LEAD %0d allows %0.3f ns",
                     first_active - latest, raster_lead, limit));
    lock_time = latest;
    first_lead = (first_active - latest) / VIDEO_PERIOD;
  endtask

  // Check the lead of row 0 of the second field against its segment at pixel 0
  task automatic check_second_lead(input real first_active);
    real latest;
    real lead_samples;
    latest = -1.0;
    foreach (second_field_arrivals[index])
      if (second_field_arrivals[index] > lock_time && second_field_arrivals[index] <= first_active)
        latest = second_field_arrivals[index];
    if (latest < 0.0)
      return;
    lead_samples = (first_active - latest) / VIDEO_PERIOD;
    $display("channel %0d: row F1 R0 starts %0.0f samples (%0.2f lines) after its segment, row F0 R0 %0.0f samples (%0.2f lines), LEAD %0d",
             CHANNEL, lead_samples, lead_samples / 2200.0, first_lead, first_lead / 2200.0, raster_lead);

    // dr15_second_field_lead: the second field's lead stays inside the two-line window
    if (lead_samples < SECOND_LEAD_MIN || lead_samples > SECOND_LEAD_MAX)
      raster_fail($sformatf("dr15_second_field_lead: row F1 R0 starts %0.0f samples after its segment, outside %0d to %0d",
                            lead_samples, SECOND_LEAD_MIN, SECOND_LEAD_MAX));
  endtask

  // Handle the XYZ word of a reference before the first active line
  task automatic seek_reference(input logic [19:0] sample, input logic h);
    logic f;
    logic v;
    int distance;

    f = sample[18];
    v = sample[17];
    if (!valid_xyz(sample) || sample[16] != h)
      raster_fail($sformatf("bt1120_reference: XYZ %05h is not a valid %s", sample, reference_name(h)));
    if (seek_known && !h && (f != seek_field || v != seek_vertical))
      raster_fail($sformatf("bt1120_reference: SAV F%0d V%0d after EAV F%0d V%0d", f, v, seek_field, seek_vertical));
    seek_known = 1'b1;
    seek_field = f;
    seek_vertical = v;
    if (v)
      return;

    // dr1_lock_first_field: the first active line after a lock is row 0 of the first field
    if (!h)
      raster_fail("dr1_lock_first_field: an active line started without its EAV after the lock");
    if (f)
      raster_fail("dr1_lock_first_field: the first active line after the lock is in the second field");

    // Check the lead from the first reference to row 0
    distance = seek_samples + active_position(raster_format) - 3;
    if (distance > raster_lead + LEAD_TOLERANCE || distance <= raster_lead - 2 * line_samples(raster_format))
      raster_fail($sformatf("lock_lead: row 0 starts %0d samples after the first timing reference, LEAD is %0d", distance, raster_lead));

    check_lock_time($realtime + (active_position(raster_format) - 3) * VIDEO_PERIOD);
    state = LOCKED;
    line = first_active_line(raster_format, 1'b0);
    after_reset = 1'b0;
    $display("channel %0d: locked in %s, row 0 starts %0d samples after the first reference, %0.3f ns",
             CHANNEL, format_name(raster_format), distance, $realtime);
  endtask

  // Compare one active sample
  task automatic active_sample(input logic [19:0] sample);
    int key;
    int index;
    int width;
    logic [19:0] expected;

    width = line_samples(raster_format) - active_position(raster_format);
    index = position - active_position(raster_format);
    if (index == 0) begin
      row_field = line_field(raster_format, line);
      row_number = line - first_active_line(raster_format, row_field);
      key = (int'(row_field) << 10) | row_number;
      row_showing = showings.exists(key) ? showings[key] + 1 : 1;
      showings[key] = row_showing;
      compare_block = (row_showing << 11) | key;
      comparing = block_base.exists(compare_block);
      if (comparing) begin
        compare_base = block_base[compare_block];
        if (block_size[compare_block] != width)
          fail($sformatf("case row F%0d R%0d holds %0d samples, the %s line has %0d", row_field, row_number, block_size[compare_block], format_name(raster_format), width));
      end
      if (!raster_format && row_field && row_number == 0)
        check_second_lead($realtime);
      if (comparing)
        $display("channel %0d: row F%0d R%0d showing %0d, compared", CHANNEL, row_field, row_number, row_showing);
      else
        $display("channel %0d: row F%0d R%0d showing %0d", CHANNEL, row_field, row_number, row_showing);
    end

    // dr8_row_samples: every sample of an expected row, split words included
    if (comparing) begin
      expected = expected_samples[compare_base + index];
      if (sample !== expected)
        fail($sformatf("dr8_row_samples: row F%0d R%0d showing %0d sample %0d (line word %0d) expected %05h seen %05h",
                       row_field, row_number, row_showing, index, (5 * index) / 16, expected, sample));
    end

    if (index == width - 1) begin
      rows_played++;
      if (comparing) begin
        block_done[compare_block] = 1'b1;
        blocks_open--;
        comparing = 1'b0;
      end
    end
  endtask

  // Note a whole timing reference
  task automatic note_reference();
    reference_vertical = line_vertical(raster_format, line);
    reference_line = line;
    shown_after_reference = -1;
    samples_after_reference = 0;
  endtask

  // Check one sample against the raster
  task automatic raster_sample(input logic [19:0] sample);
    int sav;
    int word;
    logic h;
    logic [19:0] expected;

    position++;
    samples_after_reference++;
    if (position == line_samples(raster_format)) begin
      position = 0;
      if (state == LOCKED)
        line = (line == frame_lines(raster_format)) ? 1 : line + 1;
    end
    if (state == SEEKING)
      seek_samples++;

    sav = sav_position(raster_format);
    word = -1;
    h = 1'b0;
    if (position < 4) begin
      word = position;
      h = 1'b1;
    end else if (position >= sav && position < sav + 4) begin
      word = position - sav;
    end

    // Timing reference words
    if (word >= 0) begin
      if (word == 0)
        expected = REFERENCE_START;
      else if (word < 3)
        expected = 20'h00000;
      else if (state == LOCKED)
        expected = reference_word_value(line_field(raster_format, line), line_vertical(raster_format, line), h);
      else
        expected = sample;
      // bt1120_reference_whole: an unlock stops the raster only between references
      if (sample === BLANK && word > 0) begin
        raster_fail($sformatf("bt1120_reference_whole: %s cut after word %0d on line %0d", reference_name(h), word - 1, line));
      end else if (sample === BLANK) begin
        judge_stop(h);
        drop_raster("flat blanking where a timing reference is due");
      end else if (sample !== expected && sample === REFERENCE_START) begin
        begin_reference();
      end else if (sample !== expected) begin
        raster_fail($sformatf("bt1120_structure: line %0d sample %0d expected %05h seen %05h", line, position, expected, sample));
      end else if (word == 3) begin
        if (state == SEEKING)
          seek_reference(sample, h);
        note_reference();
      end
      return;
    end

    // Note a sample shown after the last whole reference
    if (sample !== BLANK)
      shown_after_reference = position;

    // Active samples and blanking
    if (state == LOCKED && !line_vertical(raster_format, line) && position >= active_position(raster_format)) begin
      active_sample(sample);
    end else if (sample === REFERENCE_START) begin
      begin_reference();
    end else if (sample !== BLANK) begin
      raster_fail($sformatf("bt1120_structure: line %0d sample %0d expected blanking seen %05h", line, position, sample));
    end
  endtask

  // Take one output sample
  task automatic take_sample(input logic [19:0] sample);
    logic h;
    case (state)
      UNLOCKED: begin
        if (sample === REFERENCE_START)
          begin_reference();
        else if (sample !== BLANK)
          raster_fail($sformatf("flat_blanking: %05h seen while unlocked", sample));
      end
      REFERENCE: begin
        seek_samples++;
        if (reference_word < 3) begin
          if (sample !== 20'h00000)
            raster_fail($sformatf("bt1120_reference: word %0d of the first reference is %05h", reference_word, sample));
          reference_word++;
        end else begin
          h = sample[16];
          position = h ? 3 : sav_position(raster_format) + 3;
          line = 0;
          state = SEEKING;
          seek_reference(sample, h);
          note_reference();
        end
      end
      default: raster_sample(sample);
    endcase
  endtask

  // Deadline after which the forwarded clock must be stopped
  function automatic real stop_deadline();
    real deadline;
    real enable_deadline;
    deadline = 1.0e18;
    if (!rst_video_n)
      deadline = video_reset_time + VIDEO_RESET_SETTLE * VIDEO_PERIOD;
    else if (!rst_core_n)
      deadline = core_reset_time + CORE_RESET_SETTLE * VIDEO_PERIOD;
    if (!enable) begin
      enable_deadline = enable_time + CLOCK_CHANGE_CYCLES * VIDEO_PERIOD + CONFIG_DELAY_CYCLES * core_period;
      if (enable_deadline < deadline)
        deadline = enable_deadline;
    end
    return deadline;
  endfunction

  // Whether the forwarded clock must be running
  function automatic bit must_run(input real now);
    real start;
    start = (enable_time > reset_release_time) ? enable_time : reset_release_time;
    return enable && !reset_active && now >= start + CLOCK_CHANGE_CYCLES * VIDEO_PERIOD + CONFIG_DELAY_CYCLES * core_period;
  endfunction

  // Note each datagram of this channel that carries a segment of row 0
  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready && s_axis_tdest == 2'(CHANNEL)) begin
      case (word_index)
        0: datagram_valid = s_axis_tdata[7:6] == 2'd2 && !s_axis_tdata[4] && s_axis_tdata[3:0] == 4'd0;
        2: begin
          if (datagram_valid && s_axis_tdata[15:0] == 16'h0000)
            row_zero_arrivals.push_back($realtime);

          // Take a first segment at pixel 0 of row 0 in the second field
          if (datagram_valid && s_axis_tdata[15:0] == 16'h0080 && s_axis_tdata[31:24] == 8'h00 && s_axis_tdata[22:16] == 7'h00)
            second_field_arrivals.push_back($realtime);
          more_headers = s_axis_tdata[23];
          if (datagram_valid && more_headers && s_axis_tdata[63:48] == 16'h0000)
            row_zero_arrivals.push_back($realtime);
        end
        3: begin
          if (datagram_valid && more_headers && s_axis_tdata[7] && s_axis_tdata[47:32] == 16'h0000)
            row_zero_arrivals.push_back($realtime);
        end
        default: ;
      endcase
      word_index = s_axis_tlast ? 0 : word_index + 1;
    end
  end

  // Track the resets
  always @(negedge rst_core_n)
    core_reset_time = $realtime;

  always @(negedge rst_video_n)
    video_reset_time = $realtime;

  always @(reset_active) begin
    if (reset_active) begin
      stop_checked = 1'b1;

      // dr5_reset_relock: a reset ends the raster, which must restart from a new lock
      refuse_stop("a reset");
      drop_raster("reset");
      after_reset = judge;
    end else begin
      reset_release_time = $realtime;
    end
  end

  // Track the output enable
  always @(enable) begin
    enable_time = $realtime;
    if (enable) begin
      enable_rise_time = $realtime;
      stop_checked = 1'b1;
      refuse_stop("an ENABLE write");
      drop_raster("output enabled");
    end else begin
      stop_checked = !rst_core_n || !rst_video_n;
      if (stop_armed && !stop_checked)
        stop_by_enable = 1'b1;
    end
  end

  // Track the video clock
  always @(posedge clk_video)
    last_video_rise = $realtime;

  // Note when checking resumes, because a scan shift runs every forwarded clock with checks off
  always @(posedge judge)
    judge_time = $realtime;

  // Track data changes outside resets
  always @(vid_data)
    if (judge && !reset_active)
      last_data_change = $realtime;

  // Check the forwarded clock edge
  always @(posedge vid_clk) begin
    real now;
    real offset;
    now = $realtime;
    if (judge) begin
      if (now - last_clock_rise < 0.99 * VIDEO_PERIOD)
        fail($sformatf("forwarded_clock_period: rising edges %0.3f ns apart", now - last_clock_rise));

      // forwarded_clock_restart: a stopped clock starts again only after ENABLE rises or a reset ends
      if (now - last_clock_rise > 1.5 * VIDEO_PERIOD && last_clock_rise > judge_time
          && enable_rise_time < last_clock_rise && reset_release_time < last_clock_rise)
        fail($sformatf("forwarded_clock_restart: vid%0d_clk rises again %0.3f ns after it stopped, with no ENABLE rise or reset end since",
                       CHANNEL, now - last_clock_rise));
      offset = now - last_video_rise;
      if (offset > VIDEO_PERIOD / 2.0)
        offset = offset - VIDEO_PERIOD;
      if (offset > EDGE_TOLERANCE || offset < -EDGE_TOLERANCE)
        fail($sformatf("forwarded_clock_phase: vid%0d_clk rises %0.3f ns from clk_video", CHANNEL, offset));

      // dr3_clock_data_edge: data changes only with a forwarded clock rising edge
      if (last_data_change > last_clock_rise + EDGE_TOLERANCE && last_data_change < now - EDGE_TOLERANCE)
        fail($sformatf("dr3_clock_data_edge: vid%0d_data changed at %0.3f ns, between clock edges", CHANNEL, last_data_change));
    end
    last_clock_rise = now;
  end

  // Sample the data in the middle of the bit
  always @(negedge vid_clk) begin
    real high_time;
    high_time = $realtime - last_clock_rise;
    if (judge && (high_time < 0.4 * VIDEO_PERIOD || high_time > 0.6 * VIDEO_PERIOD))
      fail($sformatf("forwarded_clock_pulse: high for %0.3f ns", high_time));
    if (judge && !reset_active)
      take_sample(vid_data);
    previous_sample[1] = previous_sample[0];
    previous_sample[0] = vid_data;
  end

  // Check stopped and running clocks against enable and resets
  always @(negedge clk_video) begin
    real now;
    real deadline;
    now = $realtime;
    if (judge) begin
      if ($isunknown(vid_data) || $isunknown(vid_clk))
        fail($sformatf("unknown_output: vid%0d_clk %b vid%0d_data %05h", CHANNEL, vid_clk, CHANNEL, vid_data));
      deadline = stop_deadline();
      if (now >= deadline) begin
        if (vid_clk !== 1'b0 || (last_clock_rise > deadline && last_clock_rise > judge_time))
          fail($sformatf("forwarded_clock_stop: vid%0d_clk runs %s", CHANNEL, stop_cause()));
        if (vid_data !== BLANK)
          fail($sformatf("stopped_output_blanking: vid%0d_data is %05h %s", CHANNEL, vid_data, stop_cause()));
        if (!stop_checked && !reset_active) begin
          if (previous_sample[0] !== BLANK || previous_sample[1] !== BLANK)
            fail($sformatf("enable_stop_blanking: last samples before the stop %05h %05h", previous_sample[1], previous_sample[0]));
          if (stop_armed && stop_by_enable)
            judge_enable_stop();
          stop_checked = 1'b1;
        end
      end else if (must_run(now) && now - last_clock_rise > VIDEO_PERIOD) begin
        fail($sformatf("forwarded_clock_run: vid%0d_clk stopped with ENABLE at 1", CHANNEL));
      end
    end
  end

endmodule
