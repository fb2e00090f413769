// Forwarded clock delay wrapper

module clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  // Match the launch flip-flop's clock-to-output with a delay gate
  sg13g2_dlygate4sd1_1 u_cell (
    .X (clk_out),
    .A (clk_in)
  );

endmodule
