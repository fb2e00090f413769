// Injected write-queue stall

module queue_stall #(
  parameter int CHANNEL = 0,
  parameter int DEPTH = depkt_pkg::WQ_DEPTH
) (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       head_valid,
  input  logic [7:0] stored,
  output logic       stall
);

  int  channels = 0;
  int  trigger = 2;
  int  hold = 8;
  int  limit = 200;
  int  gap = 2000;
  int  most = 3;
  int  entries;
  int  length = 0;
  int  full_cycles = 0;
  int  since = 0;
  int  stalls = 0;
  int  filled = 0;
  int  longest = 0;
  int  cycle = 0;
  bit  enabled;

  // Read the settings
  initial begin
    void'($value$plusargs("stall_channels=%h", channels));
    void'($value$plusargs("stall_trigger=%d", trigger));
    void'($value$plusargs("stall_hold=%d", hold));
    void'($value$plusargs("stall_limit=%d", limit));
    void'($value$plusargs("stall_gap=%d", gap));
    void'($value$plusargs("stall_count=%d", most));
    enabled = channels[CHANNEL];
    since = gap;
    stall = 1'b0;
  end

  // Decide between edges, so that the force holds for whole cycles
  always @(negedge clk_core) begin
    cycle++;
    entries = int'(stored) + int'(head_valid);
    if (!rst_core_n) begin
      stall = 1'b0;
      length = 0;
    end else if (stall) begin
      length++;
      full_cycles = (entries >= DEPTH) ? full_cycles + 1 : 0;

      // End the stall once the queue has stayed full, or at the limit
      if (full_cycles >= hold || length >= limit) begin
        stall = 1'b0;
        since = 0;
        if (full_cycles > 0)
          filled++;
        if (length > longest)
          longest = length;
        $display("READY_STALL channel %0d cycle %0d held %0d cycles, %0d of them full",
                 CHANNEL, cycle, length, full_cycles);
      end

    // Start a stall while entries are arriving
    end else begin
      since++;
      if (enabled && stalls < most && since >= gap && entries >= trigger) begin
        stall = 1'b1;
        stalls++;
        length = 0;
        full_cycles = 0;
      end
    end
  end

  final
    $display("READY_STALLS channel %0d stalls %0d filled %0d longest %0d open %0d",
             CHANNEL, stalls, filled, longest, stall);

endmodule
