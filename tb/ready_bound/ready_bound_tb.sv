// Ready bound harness around the top-level testbench

module ready_bound_tb;

  depkt_tb bench ();

  logic [3:0] request;
  logic [3:0] stall;
  bit   [3:0] full;
  int         together = 0;
  int         channels = 0;
  bit         shared;

  // Hold every stalled channel at once with +stall_shared, else each on its own
  initial begin
    void'($value$plusargs("stall_channels=%h", channels));
    shared = $test$plusargs("stall_shared");
  end

  assign stall = shared ? ({4{|request}} & 4'(channels)) : request;

  // Stall and probe each partition's write queue
  // A stall holds the scheduler's set_ready input low, as a busy coverage
  // store does, so the queue head waits while entries keep arriving.
  queue_stall #(.CHANNEL(0)) u_stall0 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .head_valid (bench.dut.u_channel0.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel0.u_write_queue.count)),
    .stall      (request[0])
  );

  always @(stall[0])
    if (stall[0])
      force bench.dut.u_channel0.u_scheduler.set_ready = 1'b0;
    else
      release bench.dut.u_channel0.u_scheduler.set_ready;

  queue_fill_monitor #(.CHANNEL(0)) u_monitor0 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .ready      (bench.s_axis_tready),
    .head_valid (bench.dut.u_channel0.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel0.u_write_queue.count)),
    .push       (bench.dut.u_channel0.u_write_queue.store_push),
    .pop        (bench.dut.u_channel0.u_write_queue.store_pop),
    .head_pop   (bench.dut.u_channel0.u_write_queue.pop),
    .stalled    (stall[0]),
    .full       (full[0])
  );

  queue_stall #(.CHANNEL(1)) u_stall1 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .head_valid (bench.dut.u_channel1.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel1.u_write_queue.count)),
    .stall      (request[1])
  );

  always @(stall[1])
    if (stall[1])
      force bench.dut.u_channel1.u_scheduler.set_ready = 1'b0;
    else
      release bench.dut.u_channel1.u_scheduler.set_ready;

  queue_fill_monitor #(.CHANNEL(1)) u_monitor1 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .ready      (bench.s_axis_tready),
    .head_valid (bench.dut.u_channel1.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel1.u_write_queue.count)),
    .push       (bench.dut.u_channel1.u_write_queue.store_push),
    .pop        (bench.dut.u_channel1.u_write_queue.store_pop),
    .head_pop   (bench.dut.u_channel1.u_write_queue.pop),
    .stalled    (stall[1]),
    .full       (full[1])
  );

  queue_stall #(.CHANNEL(2)) u_stall2 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .head_valid (bench.dut.u_channel2.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel2.u_write_queue.count)),
    .stall      (request[2])
  );

  always @(stall[2])
    if (stall[2])
      force bench.dut.u_channel2.u_scheduler.set_ready = 1'b0;
    else
      release bench.dut.u_channel2.u_scheduler.set_ready;

  queue_fill_monitor #(.CHANNEL(2)) u_monitor2 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .ready      (bench.s_axis_tready),
    .head_valid (bench.dut.u_channel2.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel2.u_write_queue.count)),
    .push       (bench.dut.u_channel2.u_write_queue.store_push),
    .pop        (bench.dut.u_channel2.u_write_queue.store_pop),
    .head_pop   (bench.dut.u_channel2.u_write_queue.pop),
    .stalled    (stall[2]),
    .full       (full[2])
  );

  queue_stall #(.CHANNEL(3)) u_stall3 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .head_valid (bench.dut.u_channel3.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel3.u_write_queue.count)),
    .stall      (request[3])
  );

  always @(stall[3])
    if (stall[3])
      force bench.dut.u_channel3.u_scheduler.set_ready = 1'b0;
    else
      release bench.dut.u_channel3.u_scheduler.set_ready;

  queue_fill_monitor #(.CHANNEL(3)) u_monitor3 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .ready      (bench.s_axis_tready),
    .head_valid (bench.dut.u_channel3.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel3.u_write_queue.count)),
    .push       (bench.dut.u_channel3.u_write_queue.store_push),
    .pop        (bench.dut.u_channel3.u_write_queue.store_pop),
    .head_pop   (bench.dut.u_channel3.u_write_queue.pop),
    .stalled    (stall[3]),
    .full       (full[3])
  );

  // Count the queues that are full in one cycle
  always @(posedge bench.clk_core)
    if ($countones(full) > together)
      together = $countones(full);

  final
    $display("READY_TOGETHER %0d", together);

endmodule
