// Kit cell models for Verilator
`timescale 1ns/1ps

// Model the three kit cells that the RTL instantiates from their Liberty
// functions, because Verilator leaves the kit models' specify-block nets undriven
module sg13g2_dlygate4sd1_1 (output wire X, input wire A);
  assign X = A;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
