// Write-queue fill monitor

module queue_fill_monitor #(
  parameter int CHANNEL = 0,
  parameter int DEPTH = depkt_pkg::WQ_DEPTH
) (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       ready,
  input logic       head_valid,
  input logic [7:0] stored,
  input logic       push,
  input logic       pop,
  input logic       head_pop,
  input logic       stalled,
  output bit        full
);

  int  entries;
  bit  full_last = 1'b0;
  bit  waiting = 1'b0;
  int  waited = 0;
  int  ready_low_cycles = 0;
  int  fills = 0;
  int  low_at_fill = 0;
  int  least_lead = -1;
  int  worst = -1;
  int  overflows = 0;
  int  deepest = 0;
  int  held = 0;
  int  longest_hold = 0;
  int  fill_cycle = 0;
  int  cycle = 0;

  // Sample between edges, once every register of the cycle has settled
  always @(negedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      full_last = 1'b0;
      full = 1'b0;
      waiting = 1'b0;
      ready_low_cycles = 0;
      held = 0;
    end else begin
      entries = int'(stored) + int'(head_valid);
      if (entries > deepest)
        deepest = entries;

      // Close a fill once ready is seen low
      if (waiting) begin
        waited++;
        if (!ready) begin
          waiting = 1'b0;
          if (waited > worst) begin
            worst = waited;
            $display("READY_FILL channel %0d cycle %0d ready low after %0d cycles", CHANNEL, fill_cycle, waited);
          end
        end
      end

      // Open a fill when the queue reaches its depth
      if (entries >= DEPTH && !full_last) begin
        fills++;
        fill_cycle = cycle;
        if (!ready) begin
          low_at_fill++;
          if (worst < 0)
            worst = 0;
          if (least_lead < 0 || ready_low_cycles < least_lead)
            least_lead = ready_low_cycles;
          if (fills <= 3)
            $display("READY_FILL channel %0d cycle %0d ready already low for %0d cycles", CHANNEL, cycle, ready_low_cycles);
        end else begin
          waiting = 1'b1;
          waited = 0;
        end
      end

      // Count a push into a full queue that pops nothing as an overflow. The
      // store count can wrap at some depths, so it cannot show the overflow.
      if (entries >= DEPTH && push && !pop) begin
        overflows++;
        if (overflows <= 3)
          $display("READY_OVERFLOW channel %0d cycle %0d push into %0d of %0d entries", CHANNEL, cycle, entries, DEPTH);
      end

      // Time the longest stop of the queue head outside injected stalls
      held = (head_valid && !head_pop && !stalled) ? held + 1 : 0;
      if (held > longest_hold)
        longest_hold = held;

      full_last = entries >= DEPTH;
      full = full_last;
      ready_low_cycles = ready ? 0 : ready_low_cycles + 1;
    end
  end

  // Report the channel when the bench finishes, counting a fill that is
  // still waiting for ready at its length so far
  final begin
    if (waiting && waited > worst)
      worst = waited;
    $display("READY_PROBE channel %0d deepest %0d hold %0d fills %0d low_at_fill %0d least_lead %0d worst %0d overflows %0d open %0d depth %0d",
             CHANNEL, deepest, longest_hold, fills, low_at_fill, least_lead, worst, overflows, waiting, DEPTH);
  end

endmodule
