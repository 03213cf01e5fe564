// Shift phase generator

module top_shift_phase (
  input  logic       test_clk,
  input  logic       test_mode,
  output logic [3:0] shift_clk,
  output logic [1:0] shift_phase
);

  logic [1:0] state;
  logic [1:0] phase;
  logic [3:0] phase_enable;

  // step the Johnson counter 00, 01, 11, 10, held clear outside test mode
  always_ff @(posedge test_clk) begin
    if (!test_mode) begin
      state <= 2'b00;
    end else begin
      state <= {state[0], ~state[1]};
    end
  end

  // The gate latches its enable while test_clk is low, so the state set at
  // one rising edge selects the pulse of the next rising edge.
  assign phase = {state[1], state[1] ^ state[0]};

  // The counter clears only on test_clk edges, so outside test mode the port
  // reads 0 rather than a state that may never have been cleared.
  assign shift_phase = phase & {2{test_mode}};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      phase_enable[k] = test_mode && phase == 2'(k);
    end
  end

  clock_gate u_gate_0 (
    .clk         (test_clk),
    .enable      (phase_enable[0]),
    .test_enable (1'b0),
    .clk_gated   (shift_clk[0])
  );

  clock_gate u_gate_1 (
    .clk         (test_clk),
    .enable      (phase_enable[1]),
    .test_enable (1'b0),
    .clk_gated   (shift_clk[1])
  );

  clock_gate u_gate_2 (
    .clk         (test_clk),
    .enable      (phase_enable[2]),
    .test_enable (1'b0),
    .clk_gated   (shift_clk[2])
  );

  clock_gate u_gate_3 (
    .clk         (test_clk),
    .enable      (phase_enable[3]),
    .test_enable (1'b0),
    .clk_gated   (shift_clk[3])
  );

endmodule
