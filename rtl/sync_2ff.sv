// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic stage_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_1 <= 1'b0;
      data_out <= 1'b0;
    end else begin
      stage_1 <= data_in;
      data_out <= stage_1;
    end
  end

endmodule
