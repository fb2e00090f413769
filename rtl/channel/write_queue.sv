// Write queue

module write_queue #(
  parameter int WQ_DEPTH = depkt_pkg::WQ_DEPTH
) (
  input  logic         clk_core,
  input  logic         clk_write,
  input  logic         rst_n,
  input  logic         test_enable,

  // entries from the aligner
  input  logic         push,
  input  logic [9:0]   push_word,
  input  logic [1:0]   push_slot,
  input  logic         push_parity,
  input  logic [127:0] push_data,
  input  logic [15:0]  push_mask,
  input  logic         push_complete,
  input  logic         drop,

  // head entry to the scheduler
  output logic         head_valid,
  output logic [9:0]   head_word,
  output logic [1:0]   head_slot,
  output logic         head_parity,
  output logic [127:0] head_data,
  output logic [15:0]  head_mask,
  output logic         head_complete,
  output logic         head_pending0,
  output logic         head_pending1,
  input  logic         grant_word0,
  input  logic         grant_word1,

  // credits and state
  output logic [1:0]   credit_return,
  output logic         empty
);

  localparam int STORE_DEPTH = WQ_DEPTH - 1;
  localparam int INDEX_WIDTH = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(STORE_DEPTH + 1);
  localparam int ENTRY_WIDTH = 158;

  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [ENTRY_WIDTH-1:0] store_entry [STORE_DEPTH];
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-1:0] load_entry;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [COUNT_WIDTH-1:0] count;

  assign push_entry = {push_word, push_slot, push_parity, push_complete, push_mask, push_data};

  // Retire the head once both of its words are written
  logic pop;
  logic head_free;
  logic store_empty;
  logic head_load;
  logic store_push;
  logic store_pop;

  assign pop = head_valid & (!head_pending0 | grant_word0) & (!head_pending1 | grant_word1);
  assign head_free = !head_valid | pop;
  assign store_empty = (count == '0);
  assign head_load = head_free & (!store_empty | push);
  assign store_push = push & !(head_free & store_empty);
  assign store_pop = head_free & !store_empty;
  assign load_entry = store_empty ? push_entry : store_entry[read_index];

  // Update pointers and head state
  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      head_valid <= 1'b0;
      head_pending0 <= 1'b0;
      head_pending1 <= 1'b0;
    end else begin
      if (store_push) begin
        write_index <= (write_index == INDEX_WIDTH'(STORE_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (store_pop) begin
        read_index <= (read_index == INDEX_WIDTH'(STORE_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_WIDTH'(store_push) - COUNT_WIDTH'(store_pop);
      if (head_free) begin
        head_valid <= !store_empty | push;
      end
      if (head_load) begin
        head_pending0 <= |load_entry[135:128];
        head_pending1 <= |load_entry[143:136];
      end else begin
        head_pending0 <= head_pending0 & !grant_word0;
        head_pending1 <= head_pending1 & !grant_word1;
      end
    end
  end

  // Hold the entries behind leaf gates
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (store_push & (write_index == INDEX_WIDTH'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    logic [ENTRY_WIDTH-1:0] value;

    always_ff @(posedge entry_clock) begin
      value <= push_entry;
    end

    assign store_entry[entry] = value;
  end

  logic head_clock;

  clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= load_entry;
  end

  assign {head_word, head_slot, head_parity, head_complete, head_mask, head_data} = head_entry;

  // Return a credit for each entry written or dropped
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 2'd0;
    end else begin
      credit_return <= {pop & drop, pop ^ drop};
    end
  end

  assign empty = !head_valid & store_empty;

  // Check for overflow
  assert property (@(posedge clk_write)
    !(store_push & !store_pop & (count == COUNT_WIDTH'(STORE_DEPTH))));

endmodule
