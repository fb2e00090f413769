// Three-line buffer in four banks

module line_buffer (
  input  logic         clk,
  input  logic [3:0]   enable,
  input  logic [3:0]   write,
  input  logic [35:0]  address,
  input  logic [255:0] write_data,
  input  logic [31:0]  byte_mask,
  output logic [255:0] read_data
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] bit_mask;

    // Spread each byte enable over its eight bits
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign bit_mask[8*lane +: 8] = {8{byte_mask[8*bank + lane]}};
    end

    sram_line_bank u_bank (
      .clk        (clk),
      .enable     (enable[bank]),
      .write      (write[bank]),
      .address    (address[9*bank +: 9]),
      .write_data (write_data[64*bank +: 64]),
      .write_mask (bit_mask),
      .read_data  (read_data[64*bank +: 64])
    );
  end

endmodule
