// Reset synchronizer

// The raw reset only feeds this chain; the output is an active-high reset
// that rises two edges after the input falls and falls two edges after it rises.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage_1;

  always_ff @(posedge clk) begin
    stage_1 <= ~reset_n;
    reset <= stage_1;
  end

endmodule
