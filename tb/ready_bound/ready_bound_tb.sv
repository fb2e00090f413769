// Ready bound harness around the top-level testbench

module ready_bound_tb;

  depkt_tb bench ();

  // Probe each partition's write queue
  queue_fill_monitor #(.CHANNEL(0)) u_monitor0 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .ready      (bench.s_axis_tready),
    .head_valid (bench.dut.u_channel0.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel0.u_write_queue.count)),
    .push       (bench.dut.u_channel0.u_write_queue.store_push),
    .pop        (bench.dut.u_channel0.u_write_queue.store_pop),
    .head_pop   (bench.dut.u_channel0.u_write_queue.pop)
  );

  queue_fill_monitor #(.CHANNEL(1)) u_monitor1 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .ready      (bench.s_axis_tready),
    .head_valid (bench.dut.u_channel1.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel1.u_write_queue.count)),
    .push       (bench.dut.u_channel1.u_write_queue.store_push),
    .pop        (bench.dut.u_channel1.u_write_queue.store_pop),
    .head_pop   (bench.dut.u_channel1.u_write_queue.pop)
  );

  queue_fill_monitor #(.CHANNEL(2)) u_monitor2 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .ready      (bench.s_axis_tready),
    .head_valid (bench.dut.u_channel2.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel2.u_write_queue.count)),
    .push       (bench.dut.u_channel2.u_write_queue.store_push),
    .pop        (bench.dut.u_channel2.u_write_queue.store_pop),
    .head_pop   (bench.dut.u_channel2.u_write_queue.pop)
  );

  queue_fill_monitor #(.CHANNEL(3)) u_monitor3 (
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .ready      (bench.s_axis_tready),
    .head_valid (bench.dut.u_channel3.u_write_queue.head_valid),
    .stored     (8'(bench.dut.u_channel3.u_write_queue.count)),
    .push       (bench.dut.u_channel3.u_write_queue.store_push),
    .pop        (bench.dut.u_channel3.u_write_queue.store_pop),
    .head_pop   (bench.dut.u_channel3.u_write_queue.pop)
  );

endmodule
