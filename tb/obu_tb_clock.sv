// Testbench clock source
`timescale 1ns/1ps

module obu_tb_clock (
  input  var real period_ns,
  input  var real first_edge_ns,
  input  logic run,
  output logic clk
);

  real high_ns;

  // Split the period on whole picoseconds so that high plus low is the period.
  // A clock that is stopped finishes its cycle and rests low.
  initial begin
    clk = 1'b0;
    high_ns = 0.0;
    #(first_edge_ns);
    forever begin
      wait (run);
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

endmodule
