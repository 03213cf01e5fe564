// Simulation model of the kit's clock gate cell

// Used only by the project's own simulations; sign-off builds its cell
// models from Liberty. The enable is latched while the clock is low.

// The module takes the cell's name, not the file's
// verilator lint_off DECLFILENAME
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
