// Delay gate cell model for proofs

module sg13g2_dlygate4sd1_1 (
  output logic X,
  input  logic A
);

  assign X = A;

endmodule
