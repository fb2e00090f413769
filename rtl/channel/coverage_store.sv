// Coverage store

module coverage_store #(
  parameter int SET_DEPTH = 4
) (
  input  logic        clk_core,
  input  logic        clk_gated,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        locked,

  // clears
  input  logic        full_clear_start,
  input  logic        slot_clear_start,
  input  logic [1:0]  slot_clear_slot,
  output logic        clear_busy,

  // reader
  input  logic        read_request,
  input  logic [1:0]  read_slot,
  input  logic [3:0]  read_group,
  output logic        read_grant,
  output logic        read_valid,
  output logic [63:0] read_data,

  // sets from the scheduler
  input  logic        set_push,
  input  logic [9:0]  set_word,
  input  logic [1:0]  set_slot,
  input  logic        set_parity,
  input  logic [1:0]  stale_slot,
  input  logic        stale_parity,
  output logic        set_ready
);

  localparam int INDEX_WIDTH = $clog2(SET_DEPTH);
  localparam int COUNT_WIDTH = $clog2(SET_DEPTH + 1);

  // Place group g of slot s at address 10 s + g
  function automatic logic [5:0] group_address(input logic [1:0] slot, input logic [3:0] group);
    logic [5:0] base;
    base = (slot == 2'd2) ? 6'(2 * depkt_pkg::COVERAGE_STRIDE) : ((slot == 2'd1) ? 6'(depkt_pkg::COVERAGE_STRIDE) : 6'd0);
    return base + {2'b00, group};
  endfunction

  // Step through a full or slot clear
  logic       clear_active;
  logic [5:0] clear_address;
  logic [5:0] clear_stop;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_address <= '0;
      clear_stop <= '0;
    end else if (full_clear_start) begin
      clear_active <= 1'b1;
      clear_address <= 6'd0;
      clear_stop <= 6'd63;
    end else if (slot_clear_start) begin
      clear_active <= 1'b1;
      clear_address <= group_address(slot_clear_slot, 4'd0);
      clear_stop <= group_address(slot_clear_slot, 4'(depkt_pkg::COVERAGE_STRIDE - 1));
    end else if (clear_active) begin
      clear_active <= (clear_address != clear_stop);
      clear_address <= clear_address + 6'd1;
    end
  end

  assign clear_busy = clear_active;

  // Queue set requests
  logic [12:0]            set_entry [SET_DEPTH];
  logic [INDEX_WIDTH-1:0] set_read_index;
  logic [INDEX_WIDTH-1:0] set_write_index;
  logic [COUNT_WIDTH-1:0] set_count;
  logic                   set_accept;
  logic                   set_take;
  logic                   set_nonempty;
  logic [1:0]             next_slot;
  logic                   next_parity;
  logic [3:0]             next_group;
  logic [5:0]             next_bit;

  assign set_accept = set_push & locked;
  assign set_nonempty = (set_count != '0);
  assign set_ready = (set_count != COUNT_WIDTH'(SET_DEPTH));

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      set_read_index <= '0;
      set_write_index <= '0;
      set_count <= '0;
    end else if (full_clear_start) begin
      set_read_index <= '0;
      set_write_index <= '0;
      set_count <= '0;
    end else begin
      if (set_accept) begin
        set_write_index <= set_write_index + 1'b1;
      end
      if (set_take) begin
        set_read_index <= set_read_index + 1'b1;
      end
      set_count <= set_count + COUNT_WIDTH'(set_accept) - COUNT_WIDTH'(set_take);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (set_accept) begin
      set_entry[set_write_index] <= {set_slot, set_parity, set_word};
    end
  end

  // Keep the queue head in a register of its own
  // The head is chosen for both outcomes of set_take before set_take is
  // known, so that the entry multiplexer stays out of the merge loop. While
  // the queue holds an entry, set_head equals set_entry[set_read_index].
  logic [12:0] set_head;
  logic [12:0] head_kept;
  logic [12:0] head_taken;

  assign head_kept = (set_count == '0) ? {set_slot, set_parity, set_word} : set_head;
  assign head_taken = (set_count == COUNT_WIDTH'(1)) ? {set_slot, set_parity, set_word} : set_entry[set_read_index + 1'b1];
  assign {next_slot, next_parity, next_group, next_bit} = set_head;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      set_head <= '0;
    end else begin
      set_head <= set_take ? head_taken : head_kept;
    end
  end

  // Merge sets of one coverage word before writing them
  logic        merge_valid;
  logic [1:0]  merge_slot;
  logic        merge_parity;
  logic [3:0]  merge_group;
  logic [63:0] merge_mask;
  logic        merge_stale;
  logic        head_matches;
  logic        flush_wanted;
  logic        flush;
  logic        merge_free;
  logic [63:0] next_bit_mask;
  logic        merge_clock;

  assign merge_stale = merge_valid & (!locked | ((merge_slot == stale_slot) & (merge_parity == stale_parity)));
  assign head_matches = merge_valid & (next_slot == merge_slot) & (next_parity == merge_parity) & (next_group == merge_group);
  assign flush_wanted = merge_valid & !merge_stale & (!set_nonempty | !head_matches);
  assign flush = flush_wanted & !clear_active & !read_request;
  assign merge_free = !merge_valid | merge_stale | flush;
  assign set_take = set_nonempty & ((head_matches & !merge_stale) | merge_free);
  assign next_bit_mask = 64'd1 << next_bit;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_slot <= '0;
      merge_parity <= 1'b0;
      merge_group <= '0;
    end else if (full_clear_start) begin
      merge_valid <= 1'b0;
    end else if (set_take) begin
      merge_valid <= 1'b1;
      merge_slot <= next_slot;
      merge_parity <= next_parity;
      merge_group <= next_group;
    end else if (merge_free) begin
      merge_valid <= 1'b0;
    end
  end

  clock_gate u_merge_gate (
    .clk         (clk_gated),
    .enable      (set_take),
    .test_enable (test_enable),
    .gated_clk   (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_mask <= merge_free ? next_bit_mask : (merge_mask | next_bit_mask);
  end

  // Give the port to a clear, then a read, then a set
  logic        port_access;
  logic        port_enable;
  logic        port_write;
  logic [5:0]  port_address;
  logic        port_data;
  logic [63:0] port_mask;
  logic        port_clock;

  assign read_grant = read_request & !clear_active;
  assign port_access = clear_active | read_request | flush;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= port_access;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk_gated),
    .enable      (port_access),
    .test_enable (test_enable),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (clear_active) begin
      port_write <= 1'b1;
      port_address <= clear_address;
      port_data <= 1'b0;
      port_mask <= '1;
    end else if (read_request) begin
      port_write <= 1'b0;
      port_address <= group_address(read_slot, read_group);
      port_data <= 1'b0;
      port_mask <= '1;
    end else begin
      port_write <= 1'b1;
      port_address <= group_address(merge_slot, merge_group);
      port_data <= 1'b1;
      port_mask <= merge_mask;
    end
  end

  // Return read data two cycles after the port register
  logic read_issue;
  logic read_capture;
  logic capture_clock;
  logic [63:0] macro_data;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      read_capture <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issue <= read_grant;
      read_capture <= read_issue;
      read_valid <= read_capture;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk_gated),
    .enable      (read_capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_data;
  end

  // Clock the macro from the port. Its enable register is always low while
  // the root gate is closed.
  sram_coverage u_sram (
    .clk        (clk_core),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data ({64{port_data}}),
    .write_mask (port_mask),
    .read_data  (macro_data)
  );

  // Check the set queue
  assert property (@(posedge clk_gated)
    !(set_accept & !set_take & (set_count == COUNT_WIDTH'(SET_DEPTH))));

  assert property (@(posedge clk_gated) disable iff (!rst_n)
    !set_nonempty || (set_head == set_entry[set_read_index]));

endmodule
