// Clock mux

// Both clocks must rest low while select changes, so no edge is cut.
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  output logic clk_out
);

  assign clk_out = select_b ? clk_b : clk_a;

endmodule
