// Ingress skid buffer

module ingress_skid (
  input  logic        clk_capture,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tdest,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  output logic [1:0]  out_tag,

  output logic        room,
  output logic        busy
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 75;

  logic             passing;
  logic             accept;
  logic             in_valid;
  logic [WIDTH-1:0] in_entry;

  logic [WIDTH-1:0] ram [DEPTH];
  logic [3:0]       head;
  logic [3:0]       tail;
  logic [3:0]       tail_next;
  logic [3:0]       count;
  logic [3:0]       count_last;
  logic             read_while_write_last;
  logic             write;
  logic             read;
  logic [WIDTH-1:0] entry_at_tail;
  logic [WIDTH-1:0] entry_after_tail;
  logic [WIDTH-1:0] out_entry;
  logic [4:0]       committed;

  assign accept = s_axis_tvalid & s_axis_tready;

  // Capture the port, dropping words up to the first tlast after reset. The
  // capture clock runs while a word is offered or the buffer is busy.
  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      passing  <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept & passing;
      if (accept & s_axis_tlast) begin
        passing <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_capture) begin
    in_entry <= {s_axis_tdest, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  end

  // Pointers and fill level
  assign write = in_valid;
  assign read = out_valid & out_ready;
  assign count = head - tail;

  // Keep the next read pointer in its own register to take the increment
  // out of the stall path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head                  <= '0;
      tail                  <= '0;
      tail_next             <= 4'd1;
      count_last            <= '0;
      read_while_write_last <= 1'b0;
    end else begin
      if (write) begin
        head <= head + 4'd1;
      end
      if (read) begin
        tail      <= tail_next;
        tail_next <= tail_next + 4'd1;
      end
      count_last            <= count;
      read_while_write_last <= read & write;
    end
  end

  // Write the register array
  always_ff @(posedge clk) begin
    if (write) begin
      ram[head[2:0]] <= in_entry;
    end
  end

  // Decode both read candidates before ready settles, because ready
  // arrives late from the credit check
  assign entry_at_tail = ram[tail[2:0]];
  assign entry_after_tail = ram[tail_next[2:0]];

  always_ff @(posedge clk) begin
    out_entry <= read ? entry_after_tail : entry_at_tail;
  end

  // Hold valid off while a new word passes through the array
  always_comb begin
    out_valid = 1'b1;
    if (count == 4'd0 || count_last == 4'd0) begin
      out_valid = 1'b0;
    end
    if (count == 4'd1 && read_while_write_last) begin
      out_valid = 1'b0;
    end
  end

  assign out_data = out_entry[63:0];
  assign out_keep = out_entry[71:64];
  assign out_last = out_entry[72];
  assign out_tag = out_entry[74:73];

  // Leave room for every word that can still arrive after ready falls
  assign committed = {1'b0, count} + {4'd0, in_valid} + {4'd0, s_axis_tready};
  assign room = committed <= 5'(DEPTH - 1);
  assign busy = in_valid | (count != 4'd0);

  // Check for overflow
  always_ff @(posedge clk) begin
    skid_overflow: assert (!(write && count == 4'(DEPTH)));
  end

endmodule
