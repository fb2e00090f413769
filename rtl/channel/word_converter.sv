// Line word to pixel group converter

module word_converter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // line words
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_pop,

  // pixel groups as Cb, Y0, Cr, Y1
  output logic        group_valid,
  output logic [39:0] group_data,
  input  logic        group_ready
);

  localparam int BUFFER_BYTES = 12;

  logic [7:0] buffer [BUFFER_BYTES];
  logic [3:0] count;

  // Emit five bytes and take eight when there is room
  logic       emit;
  logic [3:0] remaining;

  assign group_valid = (count >= 4'd5);
  assign emit = group_valid & group_ready;
  assign remaining = emit ? count - 4'd5 : count;
  assign word_pop = word_valid & (remaining <= 4'd4);

  // Shift the kept bytes down and append the new word
  logic [7:0] next_buffer [BUFFER_BYTES];

  always_comb begin
    for (int position = 0; position < BUFFER_BYTES; position++) begin
      if (emit & (position + 5 < BUFFER_BYTES)) begin
        next_buffer[position] = buffer[(position + 5) % BUFFER_BYTES];
      end else begin
        next_buffer[position] = buffer[position];
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (word_pop & (32'(remaining) + lane == position)) begin
          next_buffer[position] = word_data[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= remaining + (word_pop ? 4'd8 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < BUFFER_BYTES; position++) begin
      buffer[position] <= next_buffer[position];
    end
  end

  // Unpack bytes 0 to 4 most significant bit first
  assign group_data = {buffer[0], buffer[1], buffer[2], buffer[3], buffer[4]};

endmodule
