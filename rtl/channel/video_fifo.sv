// Dual-clock pixel group FIFO

module video_fifo (
  input  logic        clk_core,
  input  logic        test_enable,

  // write side on the core clock
  input  logic        clk_write,
  input  logic        write_rst_n,
  input  logic        write_clear,
  input  logic        write_valid,
  input  logic [39:0] write_data,
  output logic        write_full,

  // read side on the video clock
  input  logic        clk_read,
  input  logic        read_rst_n,
  input  logic        read_clear,
  input  logic        read_pop,
  output logic        read_empty,
  output logic [39:0] read_data
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [39:0] storage [DEPTH];

  // Advance the write pointer
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       write_accept;

  assign write_full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_accept = write_valid & !write_full;

  always_ff @(posedge clk_write or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= to_gray(write_pointer + 4'd1);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_accept & (write_pointer[2:0] == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    logic [39:0] value;

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign storage[entry] = value;
  end

  // Advance the read pointer
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;

  assign read_empty = (read_gray == write_gray_synced);
  assign read_data = storage[read_pointer[2:0]];

  always_ff @(posedge clk_read or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop & !read_empty) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= to_gray(read_pointer + 4'd1);
    end
  end

  // Pass the Gray pointers through two-stage synchronizers
  for (genvar position = 0; position < 4; position++) begin : g_sync
    sync_bit u_read_to_write (
      .clk   (clk_write),
      .rst_n (write_rst_n),
      .d     (read_gray[position]),
      .q     (read_gray_synced[position])
    );

    sync_bit u_write_to_read (
      .clk   (clk_read),
      .rst_n (read_rst_n),
      .d     (write_gray[position]),
      .q     (write_gray_synced[position])
    );
  end

  // Check that the writer never runs more than the depth ahead
  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int position = 2; position >= 0; position--) begin
      binary[position] = binary[position + 1] ^ gray[position];
    end
    return binary;
  endfunction

  assert property (@(posedge clk_write) disable iff (write_clear || !write_rst_n)
    !write_valid || ((write_pointer - to_binary(read_gray_synced)) <= 4'(DEPTH)));

  assert property (@(posedge clk_read) disable iff (read_clear || !read_rst_n)
    !(read_pop & read_empty));

endmodule
