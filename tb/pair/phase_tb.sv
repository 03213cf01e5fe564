// Shift phase generator testbench

module phase_tb;

  logic       test_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       running = 1'b0;
  logic [3:0] shift_clk;
  logic [1:0] shift_phase;

  top_shift_phase dut (
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .shift_clk   (shift_clk),
    .shift_phase (shift_phase)
  );

  int errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int errors_at_start;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  task automatic test_begin(input string name);
    $display("[%0t] %s", $time, name);
    errors_at_start = errors;
  endtask

  task automatic test_end(input string name);
    if (errors == errors_at_start) begin
      $display("[%0t] %s: pass", $time, name);
      tests_passed++;
    end else begin
      $display("[%0t] %s: FAIL (%0d errors)", $time, name, errors - errors_at_start);
      tests_failed++;
    end
  endtask

  // one test_clk cycle of 1 ns, the rising edge first
  task automatic clock_cycles(input int count);
    repeat (count) begin
      test_clk = 1'b1;
      #0.5;
      test_clk = 1'b0;
      #0.5;
    end
  endtask

  // Check each pulse: only the phase that shift_phase named before the edge.
  logic [1:0] phase_before;
  int         pulses [4];

  always @(posedge test_clk) begin
    phase_before = shift_phase;
    #0.1;
    if (test_mode && shift_clk != 4'b0001 << phase_before) begin
      fail($sformatf("edge with shift_phase %0d pulsed %b", phase_before, shift_clk));
    end
    if (!test_mode && shift_clk != 4'b0000) begin
      fail($sformatf("pulse %b outside test mode", shift_clk));
    end
    for (int k = 0; k < 4; k++) begin
      pulses[k] += int'(shift_clk[k]);
    end
  end

  // no shift clock may move while test_clk is low
  always @(shift_clk) begin
    if (!test_clk && shift_clk != 4'b0000) begin
      fail($sformatf("shift clock %b high while test_clk is low", shift_clk));
    end
  end

  initial begin
    pulses = '{0, 0, 0, 0};

    test_begin("clear outside test mode");
    clock_cycles(4);
    if (shift_phase !== 2'd0) begin
      fail($sformatf("shift_phase %0d after four cycles with test_mode low", shift_phase));
    end
    if (pulses[0] + pulses[1] + pulses[2] + pulses[3] != 0) begin
      fail("shift clocks pulsed with test_mode low");
    end
    test_end("clear outside test mode");

    test_begin("shift bursts");
    test_mode = 1'b1;
    #0.5;
    for (int burst = 0; burst < 3; burst++) begin
      if (shift_phase !== 2'd0) begin
        fail($sformatf("burst %0d starts at phase %0d", burst, shift_phase));
      end
      clock_cycles(4 * (burst + 1));
      #2;
    end
    $display("  pulses per phase: %0d %0d %0d %0d", pulses[0], pulses[1], pulses[2], pulses[3]);
    if (pulses[0] != 6 || pulses[1] != 6 || pulses[2] != 6 || pulses[3] != 6) begin
      fail("each phase must pulse once in four cycles");
    end
    test_end("shift bursts");

    test_begin("leave test mode");
    clock_cycles(2);
    test_mode = 1'b0;
    #0.5;
    clock_cycles(1);
    if (shift_phase !== 2'd0) begin
      fail("counter not cleared after test_mode fell");
    end
    clock_cycles(4);
    test_end("leave test mode");

    $display("phase_tb: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "phase_tb failed");
    end
    $finish;
  end

endmodule
