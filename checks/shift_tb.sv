// Scan shift testbench
`timescale 1ns/1ps

module shift_tb;

  localparam real TestHalf = 0.5;
  localparam real CoreHalf = 0.5;
  localparam int BurstShifts = 128;
  localparam int ReportLimit = 10;

  // Patterns, each a different pseudo-random sequence in every chain
  localparam int PatternLoad = 1;
  localparam int PatternReload = 2;
  localparam int PatternFlush = 3;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b1;
  logic          test_clk = 1'b0;
  logic [15:0]   sym_valid = '0;
  logic [15:0]   sym_ready;
  logic [511:0]  sym_data = '0;
  logic          out_valid;
  logic          out_ready = 1'b0;
  logic [127:0]  out_data;
  logic [4:0]    out_count;
  logic          out_last;
  logic          out_abort;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          reg_irq;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [31:0]   scan_in = '0;
  logic [31:0]   scan_out;
  logic [1:0]    shift_phase;
  logic          bist_mode = 1'b0;
  logic          bist_done;
  logic          bist_fail;

  obu_top dut (.*);

  `include "chains.svh"

  // Bits that entered at scan_in, one ring a chain: cell j holds the bit at
  // ring position (head - j) modulo the chain's length.
  logic ring [ChainCount][ChainLengthMax];
  int   head [ChainCount];

  int failures = 0;
  int reported = 0;
  int bits_checked = 0;
  int bits_unknown = 0;
  int shift_count = 0;

  logic before_q [ChainCount][ChainLengthMax];
  logic before_d [ChainCount][ChainLengthMax];
  int   captured [string];
  int   held [string];
  int   gated [string];

  function automatic bit pattern_bit(int pattern, int chain, int shift);
    int unsigned x;
    x = (pattern * 32'h9e3779b9) ^ (chain * 32'h85ebca6b) ^ (shift * 32'hc2b2ae35);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  function automatic int ring_index(int chain, int position);
    return (head[chain] - position + chain_length[chain]) % chain_length[chain];
  endfunction

  function automatic logic entered_bit(int chain, int position);
    return ring[chain][ring_index(chain, position)];
  endfunction

  task automatic fail(string text);
    failures++;
    if (reported < ReportLimit) begin
      $display("%10.3f ns  shift: FAIL, %s", $realtime, text);
      reported++;
    end
  endtask

  task automatic test_pulse();
    test_clk = 1'b1;
    #(TestHalf);
    test_clk = 1'b0;
    #(TestHalf);
  endtask

  task automatic core_pulse();
    core_clk = 1'b1;
    #(CoreHalf / 2);
    sample_clocks();
    #(CoreHalf / 2);
    core_clk = 1'b0;
    #(CoreHalf);
  endtask

  // One shift of every chain: compare scan_out with the bit leaving the
  // reference, drive the next bit, and pulse the four phases once each.
  task automatic shift_once(int pattern, int shift);
    logic expected;
    bit next_bit;
    if (shift_phase !== 2'd0) begin
      fail($sformatf("shift_phase reads %b at the start of shift %0d", shift_phase, shift_count));
    end
    for (int c = 0; c < ChainCount; c++) begin
      expected = entered_bit(c, chain_length[c] - 1) ^ chain_output_inverted[c];
      if (expected === 1'bx) begin
        bits_unknown++;
      end else begin
        bits_checked++;
        if (scan_out[chain_scan_out[c]] !== expected) begin
          fail($sformatf("chain %0d: scan_out[%0d] is %b, expected %b, at shift %0d",
            c, chain_scan_out[c], scan_out[chain_scan_out[c]], expected, shift_count));
        end
      end
      next_bit = pattern_bit(pattern, c, shift);
      scan_in[chain_scan_in[c]] = next_bit;
      head[c] = (head[c] + 1) % chain_length[c];
      ring[c][head[c]] = next_bit;
    end
    repeat (4) test_pulse();
    shift_count++;
  endtask

  // Shift in bursts of whole phase cycles, with test_clk stopped low between
  task automatic run_shifts(int pattern, int count, string step);
    int done = 0;
    int burst;
    $display("%10.3f ns  shift: %s, %0d shifts in bursts of up to %0d", $realtime, step, count, BurstShifts);
    while (done < count) begin
      burst = (count - done < BurstShifts) ? count - done : BurstShifts;
      for (int k = 0; k < burst; k++) begin
        shift_once(pattern, done + k);
      end
      done += burst;
      #(3.0);
    end
  endtask

  // Every chain cell against the reference, by name
  task automatic check_cells(string step);
    int failures_before = failures;
    int cells = 0;
    logic expected;
    sample_cells();
    for (int c = 0; c < ChainCount; c++) begin
      for (int j = 0; j < chain_length[c]; j++) begin
        expected = entered_bit(c, j) ^ cell_inverted[c][j];
        cells++;
        if (cell_q[c][j] !== expected) begin
          fail($sformatf("after %s, chain %0d cell %0d (%s) holds %b, expected %b",
            step, c, j, cell_name[c][j], cell_q[c][j], expected));
        end
      end
    end
    $display("%10.3f ns  shift: %s checked in %0d cells, %0d wrong", $realtime, step, cells, failures - failures_before);
  endtask

  // A cell on the pulsed clock takes its data input. Only the register
  // port's front end runs on reg_clk, which capture leaves stopped, so only
  // its cells may hold.
  function automatic bit may_hold(int chain, int position);
    string name = cell_name[chain][position];
    return cell_block[chain][position] == TopBlock &&
      (name.substr(0, 10) == "u_reg_port/" || name.substr(0, 11) == "u_reg_reset/");
  endfunction

  task automatic capture_pulse(string step);
    int failures_before = failures;
    string block;
    sample_cells();
    before_q = cell_q;
    before_d = cell_d;
    core_pulse();
    sample_cells();
    for (int c = 0; c < ChainCount; c++) begin
      for (int j = 0; j < chain_length[c]; j++) begin
        block = cell_block[c][j];
        if (cell_clock[c][j] === 1'b0) begin
          if (cell_q[c][j] === before_q[c][j]) begin
            gated[block] = gated.exists(block) ? gated[block] + 1 : 1;
          end else begin
            fail($sformatf("%s pulse: chain %0d cell %0d (%s) behind a closed clock gate went from %b to %b",
              step, c, j, cell_name[c][j], before_q[c][j], cell_q[c][j]));
          end
          continue;
        end
        if (cell_clock[c][j] !== 1'b1) begin
          fail($sformatf("%s pulse: chain %0d cell %0d (%s) has clock %b in the pulse",
            step, c, j, cell_name[c][j], cell_clock[c][j]));
          continue;
        end
        if (before_d[c][j] === before_q[c][j]) continue;
        if (cell_q[c][j] === before_d[c][j]) begin
          captured[block] = captured.exists(block) ? captured[block] + 1 : 1;
        end else if (cell_q[c][j] === before_q[c][j] && may_hold(c, j)) begin
          held[block] = held.exists(block) ? held[block] + 1 : 1;
        end else begin
          fail($sformatf("%s pulse: chain %0d cell %0d (%s) went from %b to %b with data %b",
            step, c, j, cell_name[c][j], before_q[c][j], cell_q[c][j], before_d[c][j]));
        end
      end
    end
    $display("%10.3f ns  shift: %s pulse on core_clk, %0d cells wrong", $realtime, step, failures - failures_before);
  endtask

  // Take the captured state as the bits to unload
  task automatic reference_from_cells();
    sample_cells();
    for (int c = 0; c < ChainCount; c++) begin
      for (int j = 0; j < chain_length[c]; j++) begin
        ring[c][ring_index(c, j)] = cell_q[c][j] ^ cell_inverted[c][j];
      end
    end
  endtask

  initial begin
    int shortest;
    load_definition();
    shortest = ChainLengthMax;
    for (int c = 0; c < ChainCount; c++) begin
      head[c] = 0;
      shortest = (chain_length[c] < shortest) ? chain_length[c] : shortest;
      for (int j = 0; j < ChainLengthMax; j++) begin
        ring[c][j] = 1'bx;
      end
    end
    $display("%10.3f ns  shift: %0d chains of %0d to %0d cells", $realtime, ChainCount, shortest, ChainLengthMax);

    // Clear the phase generator with test_mode low
    $display("%10.3f ns  shift: eight test_clk cycles with test_mode low", $realtime);
    repeat (8) test_pulse();
    if (shift_phase !== 2'd0) begin
      fail($sformatf("shift_phase reads %b after the clearing cycles", shift_phase));
    end

    // Every clock rests low while the test controls change
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(2.0);

    // Load, capture at speed on core_clk, then unload while loading
    run_shifts(PatternLoad, ChainLengthMax, "load");
    check_cells("load");

    scan_en = 1'b0;
    #(2.0);
    capture_pulse("launch");
    capture_pulse("capture");
    reference_from_cells();
    foreach (captured[block]) begin
      $display("%10.3f ns  shift: %s took data in %0d cells%s%s", $realtime, block, captured[block],
        held.exists(block) ? $sformatf(", %0d on reg_clk held", held[block]) : "",
        gated.exists(block) ? $sformatf(", %0d behind closed clock gates held", gated[block]) : "");
    end
    for (int p = 0; p < 8; p++) begin
      if (!captured.exists($sformatf("u_pair_%0d", p))) begin
        fail($sformatf("no cell of u_pair_%0d took its data at capture", p));
      end
    end
    if (!captured.exists(TopBlock)) begin
      fail("no cell of the top took its data at capture");
    end
    scan_en = 1'b1;
    #(2.0);

    run_shifts(PatternReload, ChainLengthMax, "unload and reload");
    check_cells("reload");

    // Flush the reload out through every phase crossing
    run_shifts(PatternFlush, ChainLengthMax + 16, "flush");
    check_cells("flush");

    $display("%10.3f ns  shift: %0d shifts, %0d scan_out bits compared, %0d unknown ones skipped",
      $realtime, shift_count, bits_checked, bits_unknown);
    $display("FIGURE shift_bits_compared %0d", bits_checked);
    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL: %0d wrong bits or cells", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
