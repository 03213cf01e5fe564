// Reset and memory BIST testbench of the final netlist
`timescale 1ns/1ps

module netlist_tb;

  localparam real CoreHalf = 0.5;
  localparam real RegHalf = 5.0;
  localparam int ResetRegCycles = 8;
  localparam int SettleCycles = 16;
  localparam int WatchCycles = 400;
  localparam int BistTimeout = 4000;
  localparam int AckTimeout = 64;

  localparam logic [11:0] AddressId = 12'h000;
  localparam logic [11:0] AddressStatus = 12'h008;
  localparam logic [11:0] AddressBistFailLo = 12'h020;
  localparam logic [11:0] AddressBistFailHi = 12'h024;
  localparam logic [31:0] IdValue = 32'h4c4f4231;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b1;
  logic          test_clk = 1'b0;
  logic [15:0]   sym_valid = '0;
  logic [15:0]   sym_ready;
  logic [511:0]  sym_data = '0;
  logic          out_valid;
  logic          out_ready = 1'b1;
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

  int failures = 0;
  string test;

  task automatic fail(string text);
    failures++;
    $display("%10.3f ns  %s: FAIL, %s", $realtime, test, text);
  endtask

  // clocks, each stopped low while its enable is off
  bit core_running = 1'b1;
  bit reg_running = 1'b1;
  int core_cycles = 0;

  always begin
    #(CoreHalf);
    if (core_running) core_clk = ~core_clk;
    if (core_clk) core_cycles++;
  end

  always begin
    #(RegHalf);
    if (reg_running) reg_clk = ~reg_clk;
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Stop both clocks low, so that the test pins may change
  task automatic stop_clocks();
    wait (!core_clk);
    core_running = 1'b0;
    wait (!reg_clk);
    reg_running = 1'b0;
    #(2.0);
  endtask

  task automatic start_clocks();
    core_running = 1'b1;
    reg_running = 1'b1;
  endtask

  // One register read on reg_clk, by the four-phase handshake
  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < AckTimeout);
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for a read of 0x%03h within %0d reg_clk cycles", address, AckTimeout));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < AckTimeout);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("acknowledge of 0x%03h does not fall", address));
    end
    $display("%10.3f ns  %s: register 0x%03h reads %h", $realtime, test, address, data);
  endtask

  // Both resets together, each held over several cycles of its own clock
  task automatic reset_both();
    $display("%10.3f ns  %s: both resets low for %0d reg_clk cycles", $realtime, test, ResetRegCycles);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (ResetRegCycles) @(posedge reg_clk);
    #(1.0);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // Control outputs that must never be unknown once the resets have passed
  int unknown_seen [string];

  task automatic watch(string name, logic [15:0] value, int width);
    string bits;
    if ($isunknown(value) && !unknown_seen.exists(name)) begin
      unknown_seen[name] = 1;
      bits = $sformatf("%b", value);
      fail($sformatf("%s is %s", name, bits.substr(16 - width, 15)));
    end
  endtask

  bit watching = 1'b0;

  always @(negedge core_clk) begin
    if (watching) begin
      watch("sym_ready", sym_ready, 16);
      watch("out_valid", out_valid, 1);
      watch("out_last", out_last, 1);
      watch("out_abort", out_abort, 1);
      watch("out_count", out_count, 5);
      watch("bist_done", bist_done, 1);
      watch("bist_fail", bist_fail, 1);
      watch("shift_phase", shift_phase, 2);
    end
  end

  always @(negedge reg_clk) begin
    if (watching) begin
      watch("reg_ack", reg_ack, 1);
      watch("reg_irq", reg_irq, 1);
    end
  end

  // Functional mode with test_clk tied low: after reset nothing is unknown
  task automatic run_reset();
    logic [31:0] data;
    if ($test$plusargs("no_reset")) begin
      $display("%10.3f ns  %s: resets left high", $realtime, test);
    end else begin
      reset_both();
    end
    core_wait(SettleCycles);
    watching = 1'b1;
    $display("%10.3f ns  %s: watching the control outputs for %0d core_clk cycles", $realtime, test, WatchCycles);
    register_read(AddressId, data);
    if (data !== IdValue) begin
      fail($sformatf("ID reads %h, expected %h", data, IdValue));
    end
    register_read(AddressStatus, data);
    if ($isunknown(data)) begin
      fail($sformatf("STATUS reads %h", data));
    end
    core_wait(WatchCycles);
    watching = 1'b0;
  endtask

  // March C- on every macro; a planted fault must be found and named
  task automatic run_bist();
    logic [31:0] fail_lo;
    logic [31:0] fail_hi;
    logic [63:0] fail_map;
    logic [63:0] expected_map;
    int expected_macro;
    int start;
    expected_map = '0;
    if ($value$plusargs("bist_expect=%d", expected_macro)) begin
      expected_map[expected_macro] = 1'b1;
      $display("%10.3f ns  %s: macro %0d carries a stuck bit and must fail", $realtime, test, expected_macro);
    end else begin
      $display("%10.3f ns  %s: every macro must pass", $realtime, test);
    end

    reset_both();
    core_wait(SettleCycles);

    $display("%10.3f ns  %s: test_mode and bist_mode high", $realtime, test);
    stop_clocks();
    test_mode = 1'b1;
    bist_mode = 1'b1;
    start = core_cycles;
    start_clocks();

    while (bist_done !== 1'b1 && core_cycles - start < BistTimeout) begin
      core_wait(1);
    end
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done is %b after %0d core_clk cycles", bist_done, BistTimeout));
      return;
    end
    $display("%10.3f ns  %s: bist_done after %0d core_clk cycles, bist_fail %b", $realtime, test,
      core_cycles - start, bist_fail);
    $display("FIGURE bist_cycles %0d", core_cycles - start);
    core_wait(4);

    register_read(AddressBistFailLo, fail_lo);
    register_read(AddressBistFailHi, fail_hi);
    fail_map = {fail_hi, fail_lo};
    for (int macro = 0; macro < 64; macro++) begin
      if (fail_map[macro] === 1'b1) begin
        $display("%10.3f ns  %s: macro %0d (u_pair_%0d macro %0d) failed", $realtime, test, macro,
          macro / 8, macro % 8);
      end
    end
    if (fail_map !== expected_map) begin
      fail($sformatf("BIST_FAIL is %h, expected %h", fail_map, expected_map));
    end
    if (bist_fail !== (expected_map != '0)) begin
      fail($sformatf("bist_fail is %b, expected %b", bist_fail, expected_map != '0));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "reset";
    end
    $display("%10.3f ns  %s: start, core_clk %.3f ns, reg_clk %.1f ns, test_clk tied low", $realtime, test,
      2 * CoreHalf, 2 * RegHalf);
    case (test)
      "reset": run_reset();
      "bist": run_bist();
      default: fail($sformatf("no test %s", test));
    endcase
    if (failures == 0) begin
      $display("NETLIST PASS");
    end else begin
      $display("NETLIST FAIL: %0d faults", failures);
      $error("%s failed", test);
    end
    $finish;
  end

endmodule
