// Video reset crossing into channel control
`timescale 1ns/1ps

module channel_control_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real SKEW = 0.1;
  localparam int ACK_DELAY = 6;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int RESET_CYCLES = 40;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  // configuration
  logic        cfg_enable = 1'b0;
  logic        cfg_clear = 1'b0;

  // video domain
  logic        video_running = 1'b0;
  logic        running_stage1 = 1'b0;
  logic        running_stage2 = 1'b0;
  logic        video_reset;
  logic        flush_ack = 1'b0;
  logic        field_toggle = 1'b0;
  logic        underrun_toggle = 1'b0;
  logic        lock_event;
  logic        flush_request;
  logic [15:0] lead_locked;
  logic        format_locked;

  // write and read side
  logic        lock_candidate = 1'b0;
  logic        enable;
  logic        format_720p;
  logic        locked;
  logic        lock_now;
  logic        full_clear_start;
  logic        field_start;
  logic        fifo_write_clear;
  logic        read_enable;
  logic        busy;

  // status
  logic        stat_ready;
  logic        stat_locked;
  logic        stat_underrun;
  logic [15:0] stat_window_drops;
  logic [15:0] stat_concealed;

  int cycle = 0;
  int field_starts = 0;
  int errors = 0;
  logic [ACK_DELAY-1:0] ack_pipe = '0;

  channel_control dut (
    .clk_core          (clk_core),
    .clk_gated         (clk_core),
    .rst_n             (rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_format        (1'b0),
    .cfg_lead          (16'd2420),
    .cfg_unlock_limit  (8'd16),
    .cfg_clear         (cfg_clear),
    .video_reset       (video_reset),
    .flush_ack         (flush_ack),
    .field_toggle      (field_toggle),
    .underrun_toggle   (underrun_toggle),
    .lock_event        (lock_event),
    .flush_request     (flush_request),
    .lead_locked       (lead_locked),
    .format_locked     (format_locked),
    .lock_candidate    (lock_candidate),
    .segment_start     (1'b0),
    .segment_in_window (1'b0),
    .window_drop       (1'b0),
    .queue_empty       (1'b1),
    .enable            (enable),
    .format_720p       (format_720p),
    .locked            (locked),
    .lock_now          (lock_now),
    .concealed         (1'b0),
    .clear_busy        (1'b0),
    .full_clear_start  (full_clear_start),
    .field_start       (field_start),
    .fifo_write_clear  (fifo_write_clear),
    .read_enable       (read_enable),
    .busy              (busy),
    .stat_ready        (stat_ready),
    .stat_locked       (stat_locked),
    .stat_underrun     (stat_underrun),
    .stat_window_drops (stat_window_drops),
    .stat_concealed    (stat_concealed)
  );

  // Run the core clock, which also stands for an open root gate
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // Carry the video running flag into the core domain as the partition does
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      running_stage1 <= 1'b0;
      running_stage2 <= 1'b0;
    end else begin
      running_stage1 <= video_running;
      running_stage2 <= running_stage1;
    end
  end

  assign video_reset = !running_stage2;

  // Answer each flush request after a few cycles, and drop the answer in a video reset
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!video_running) begin
      ack_pipe <= '0;
      flush_ack <= 1'b0;
    end else begin
      ack_pipe <= {ack_pipe[ACK_DELAY-2:0], flush_request};
      flush_ack <= ack_pipe[ACK_DELAY-1];
    end
    if (field_start)
      field_starts <= field_starts + 1;
    if (cycle > WATCHDOG_CYCLES)
      finish_run("watchdog");
  end

  // Count a failed check and go on
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("CONTROL_SIM FAIL %s (%0.3f ns)", message, $realtime);
      errors++;
    end
  endtask

  // Stop a run that cannot go on
  task automatic finish_run(input string reason);
    $display("CONTROL_SIM FAIL %s (%0.3f ns)", reason, $realtime);
    $finish;
  endtask

  // Wait a number of core cycles, away from the clock edge
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
  endtask

  // Offer a lock candidate in every cycle until the flush has settled and the channel locks
  task automatic lock_channel();
    int waited;
    waited = 0;
    lock_candidate = 1'b1;
    while (!locked) begin
      cycles(1);
      waited++;
      if (waited > TIMEOUT_CYCLES)
        finish_run("the channel did not lock");
    end
    lock_candidate = 1'b0;
  endtask

  // Pulse CLEAR for one cycle
  task automatic clear_status();
    cfg_clear = 1'b1;
    cycles(1);
    cfg_clear = 1'b0;
    cycles(2);
    check(!stat_underrun, "CLEAR left UNDERRUN set");
  endtask

  // Underrun once, clear UNDERRUN, relock and take a field start, so both toggles stand at 1
  task automatic prepare(input string name);
    int starts_before;
    $display("control_sim: %s, lock, underrun, clear, relock, field start", name);
    lock_channel();
    cycles(10);
    underrun_toggle = 1'b1;
    cycles(6);
    check(stat_underrun, "an underrun toggle did not set UNDERRUN");
    check(!locked, "an underrun toggle did not unlock the channel");
    clear_status();
    lock_channel();
    cycles(10);
    starts_before = field_starts;
    field_toggle = 1'b1;
    cycles(6);
    check(field_starts == starts_before + 1, $sformatf("a field toggle gave %0d field starts", field_starts - starts_before));
    check(locked && !stat_underrun, "the channel is not locked with UNDERRUN clear before the video reset");
  endtask

  // Clear the toggles and the running flag on either side of one core edge
  task automatic video_reset_pulse(input string name, input bit toggles_first);
    int starts_before;
    string first_cleared;
    starts_before = field_starts;
    @(posedge clk_core);
    #(CORE_PERIOD - SKEW);
    if (toggles_first) begin
      underrun_toggle = 1'b0;
      field_toggle = 1'b0;
    end else begin
      video_running = 1'b0;
    end
    #(2.0 * SKEW);
    if (toggles_first)
      video_running = 1'b0;
    else begin
      underrun_toggle = 1'b0;
      field_toggle = 1'b0;
    end
    first_cleared = toggles_first ? "toggles" : "running flag";
    $display("control_sim: %s, %s cleared %0.1f ns before the core edge at %0.3f ns", name, first_cleared, SKEW,
             $realtime - SKEW);
    cycles(RESET_CYCLES);
    check(!stat_underrun, $sformatf("%s: a video reset alone set UNDERRUN", name));
    check(field_starts == starts_before, $sformatf("%s: a video reset gave %0d field starts", name, field_starts - starts_before));
    check(!locked, $sformatf("%s: the video reset did not unlock the channel", name));
    video_running = 1'b1;
    cycles(10);
    check(!stat_underrun, $sformatf("%s: UNDERRUN set after the video reset ended", name));
  endtask

  // Release the reset, then clear the crossings in both orders
  initial begin
    $display("control_sim: start, core period %0.3f ns, crossings %0.1f ns apart", CORE_PERIOD, 2.0 * SKEW);
    cycles(4);
    rst_n = 1'b1;
    video_running = 1'b1;
    cfg_enable = 1'b1;
    cycles(4);

    prepare("toggles first");
    video_reset_pulse("toggles first", 1'b1);
    prepare("running flag first");
    video_reset_pulse("running flag first", 1'b0);

    if (errors == 0)
      $display("CONTROL_SIM PASS");
    else
      $display("CONTROL_SIM FAIL %0d checks failed", errors);
    $finish;
  end

endmodule
