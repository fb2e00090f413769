// Scan clock gate model

// Yosys writes no model of the library's clock gates from their Liberty, so
// this one stands in, with a latch that is open while CLK is low and an AND
// with CLK.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
