// Lane pair testbench

module pair_tb;
  import luzon_pkg::*;

  parameter int PairIndex = 6;

  localparam logic [2:0] PairId = PairIndex[2:0];
  localparam logic [3:0] Lane0 = {PairId[1:0], PairId[2], 1'b0};
  localparam int LinkDepth = 1024;
  localparam int BurstCycles = 100;

  logic         core_clk = 1'b0;
  logic         core_reset;
  logic [1:0]   sym_valid;
  logic [1:0]   sym_ready;
  logic [63:0]  sym_data;
  logic         cmd_in_valid;
  logic [2:0]   cmd_in_op;
  logic [3:0]   cmd_in_lane;
  logic [8:0]   cmd_in_addr;
  logic         cmd_in_last;
  logic         cmd_out_valid;
  logic [2:0]   cmd_out_op;
  logic [3:0]   cmd_out_lane;
  logic [8:0]   cmd_out_addr;
  logic         cmd_out_last;
  logic         rsp_in_valid;
  logic [127:0] rsp_in_data;
  logic         rsp_in_rpt_valid;
  logic         rsp_in_rpt_kind;
  logic [3:0]   rsp_in_rpt_id;
  logic         rsp_in_rpt_overflow;
  logic [13:0]  rsp_in_rpt_value;
  logic         rsp_out_valid;
  logic [127:0] rsp_out_data;
  logic         rsp_out_rpt_valid;
  logic         rsp_out_rpt_kind;
  logic [3:0]   rsp_out_rpt_id;
  logic         rsp_out_rpt_overflow;
  logic [13:0]  rsp_out_rpt_value;
  logic         bist_mode;
  logic [3:0]   scan_out;

  always #5 core_clk = ~core_clk;

  lane_pair dut (
    .core_clk             (core_clk),
    .shift_clk            (1'b0),
    .core_reset           (core_reset),
    .pair_id              (PairId),
    .sym_valid            (sym_valid),
    .sym_ready            (sym_ready),
    .sym_data             (sym_data),
    .cmd_in_valid         (cmd_in_valid),
    .cmd_in_op            (cmd_in_op),
    .cmd_in_lane          (cmd_in_lane),
    .cmd_in_addr          (cmd_in_addr),
    .cmd_in_last          (cmd_in_last),
    .cmd_out_valid        (cmd_out_valid),
    .cmd_out_op           (cmd_out_op),
    .cmd_out_lane         (cmd_out_lane),
    .cmd_out_addr         (cmd_out_addr),
    .cmd_out_last         (cmd_out_last),
    .rsp_in_valid         (rsp_in_valid),
    .rsp_in_data          (rsp_in_data),
    .rsp_in_rpt_valid     (rsp_in_rpt_valid),
    .rsp_in_rpt_kind      (rsp_in_rpt_kind),
    .rsp_in_rpt_id        (rsp_in_rpt_id),
    .rsp_in_rpt_overflow  (rsp_in_rpt_overflow),
    .rsp_in_rpt_value     (rsp_in_rpt_value),
    .rsp_out_valid        (rsp_out_valid),
    .rsp_out_data         (rsp_out_data),
    .rsp_out_rpt_valid    (rsp_out_rpt_valid),
    .rsp_out_rpt_kind     (rsp_out_rpt_kind),
    .rsp_out_rpt_id       (rsp_out_rpt_id),
    .rsp_out_rpt_overflow (rsp_out_rpt_overflow),
    .rsp_out_rpt_value    (rsp_out_rpt_value),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .bist_mode            (bist_mode),
    .scan_in              (4'd0),
    .scan_out             (scan_out)
  );

  int cycle = 0;
  logic checking = 1'b0;
  int errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Link drivers

  logic [31:0] link_words [2][LinkDepth];
  logic        link_symbol [2][LinkDepth];
  int          link_queued [2];
  int          link_taken [2];
  int          symbol_takes [2];
  int          symbol_cycle [2][LinkDepth];
  int          reset_takes;

  initial begin
    link_queued = '{0, 0};
    link_taken = '{0, 0};
    symbol_takes = '{0, 0};
    reset_takes = 0;
  end

  function automatic void link_push(input int lane, input logic [31:0] word, input logic symbol = 1'b0);
    link_words[lane][link_queued[lane] % LinkDepth] = word;
    link_symbol[lane][link_queued[lane] % LinkDepth] = symbol;
    link_queued[lane]++;
  endfunction

  function automatic void link_push_symbols(input int lane, input int count);
    for (int i = 0; i < count; i++) begin
      link_push(lane, {2'b00, 13'd0, 1'b0, 4'd0, 4'($urandom % 2), 8'd0}, 1'b1);
    end
  endfunction

  function automatic void link_drop(input int lane);
    link_queued[lane] = link_taken[lane];
  endfunction

  // queue a row load of a binary alphabet of probability one half
  function automatic void link_row_load(input int lane, input logic [7:0] context_id);
    link_push(lane, {2'b10, 22'd0, context_id});
    link_push(lane, {16'd0, 16'd16384});
    for (int i = 1; i < 8; i++) begin
      link_push(lane, 32'd0);
    end
  endfunction

  int order_errors = 0;

  for (genvar k = 0; k < 2; k++) begin : g_driver
    logic [31:0] in_flight [$];

    always @(posedge core_clk) begin
      int next;

      // every word the lane takes is the oldest one taken at the port
      if (dut.lane_in_valid[k] && dut.lane_in_ready[k]) begin
        if (in_flight.size() == 0 || in_flight[0] !== dut.lane_in_data[k]) begin
          order_errors++;
        end
        if (in_flight.size() != 0) begin
          void'(in_flight.pop_front());
        end
      end
      if (sym_valid[k] && sym_ready[k]) begin
        in_flight.push_back(sym_data[32*k +: 32]);
      end
      if (dut.reset_q1) begin
        in_flight.delete();
      end

      next = link_taken[k];
      if (sym_valid[k] && sym_ready[k]) begin
        if (link_symbol[k][next % LinkDepth]) begin
          symbol_cycle[k][symbol_takes[k] % LinkDepth] = cycle;
          symbol_takes[k]++;
        end
        if (dut.reset_q2) begin
          reset_takes++;
        end
        next++;
        link_taken[k] = next;
      end
      sym_valid[k] <= next < link_queued[k];
      sym_data[32*k +: 32] <= link_words[k][next % LinkDepth];
    end
  end

  // Command driver

  task automatic cmd_issue(input logic [2:0] op, input logic [3:0] lane, input logic [8:0] addr,
                           input logic last);
    cmd_in_valid <= 1'b1;
    cmd_in_op <= op;
    cmd_in_lane <= lane;
    cmd_in_addr <= addr;
    cmd_in_last <= last;
    @(posedge core_clk);
    cmd_in_valid <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Command chain check

  logic        cmd_expect_valid = 1'b0;
  logic [16:0] cmd_expect;
  logic        foreign_only = 1'b0;

  always @(posedge core_clk) begin
    if (checking && cmd_out_valid !== cmd_expect_valid) begin
      fail($sformatf("cmd_out_valid %b, expected %b", cmd_out_valid, cmd_expect_valid));
    end else if (checking && cmd_expect_valid
                 && {cmd_out_op, cmd_out_lane, cmd_out_addr, cmd_out_last} !== cmd_expect) begin
      fail("cmd_out differs from the command one cycle earlier");
    end
    if (foreign_only && (dut.lane_rd_valid != 2'b00)) begin
      fail("a command for another partition reached a lane");
    end
    cmd_expect_valid <= !dut.reset_q2 && cmd_in_valid;
    cmd_expect <= {cmd_in_op, cmd_in_lane, cmd_in_addr, cmd_in_last};
  end

  // Response chain check. Each word is the word from the west two cycles
  // earlier, or else the own lane's word.

  logic         rsp_stage_valid = 1'b0;
  logic [127:0] rsp_stage_data;
  logic         rsp_expect_valid = 1'b0;
  logic [127:0] rsp_expect_data;
  int           rsp_cycle [$];

  always @(posedge core_clk) begin
    if (checking && rsp_out_valid !== rsp_expect_valid) begin
      fail($sformatf("rsp_out_valid %b, expected %b", rsp_out_valid, rsp_expect_valid));
    end else if (checking && rsp_expect_valid && rsp_out_data !== rsp_expect_data) begin
      fail("rsp_out_data differs from the expected word");
    end
    if (rsp_out_valid) begin
      rsp_cycle.push_back(cycle);
    end
    rsp_stage_valid <= !dut.reset_q2 && rsp_in_valid;
    rsp_stage_data <= rsp_in_data;
    rsp_expect_valid <= !dut.reset_q2 && (rsp_stage_valid || (dut.lane_rd_data_valid != 2'b00));
    rsp_expect_data <= rsp_stage_valid ? rsp_stage_data
                     : dut.lane_rd_data_valid[1] ? dut.lane_rd_data[1] : dut.lane_rd_data[0];
  end

  // Report chain check. Reports from the west pass in two cycles and own
  // reports fill the gaps.

  logic        rpt_stage_valid = 1'b0;
  logic [19:0] rpt_stage;
  logic        rpt_expect_valid = 1'b0;
  logic [19:0] rpt_expect;
  logic [19:0] own_expect [$];
  logic [19:0] own_seen [$];
  int          own_cycle [$];
  int          passed_last_cycle;
  logic [1:0]  lane_pending_together = 2'b00;

  always @(posedge core_clk) begin
    logic [19:0] out_word;
    out_word = {rsp_out_rpt_kind, rsp_out_rpt_id, rsp_out_rpt_overflow, rsp_out_rpt_value};
    if (checking && rpt_expect_valid) begin
      if (!rsp_out_rpt_valid || out_word !== rpt_expect) begin
        fail("report from the west not passed in two cycles");
      end
      passed_last_cycle = cycle;
    end else if (checking && rsp_out_rpt_valid) begin
      if (rsp_out_rpt_kind == RptBist) begin
        if (rsp_out_rpt_id != {1'b0, PairId} || rsp_out_rpt_value[13:8] != 6'd0) begin
          fail("BIST report with a wrong id or value");
        end
      end else if (own_expect.size() == 0) begin
        fail("size report that no lane gave");
      end else if (out_word !== own_expect.pop_front()) begin
        fail("own size report differs from the lane's report");
      end
      own_seen.push_back(out_word);
      own_cycle.push_back(cycle);
    end
    if (dut.lane_rpt_valid == 2'b11) begin
      lane_pending_together <= 2'b11;
    end
    for (int k = 0; k < 2; k++) begin
      if (dut.lane_rpt_taken[k]) begin
        own_expect.push_back({RptSize, Lane0 | 4'(k), dut.lane_rpt_overflow[k], dut.lane_rpt_size[k]});
      end
    end
    rpt_stage_valid <= !dut.reset_q2 && rsp_in_rpt_valid;
    rpt_stage <= {rsp_in_rpt_kind, rsp_in_rpt_id, rsp_in_rpt_overflow, rsp_in_rpt_value};
    rpt_expect_valid <= !dut.reset_q2 && rpt_stage_valid;
    rpt_expect <= rpt_stage;
  end

  // Test bookkeeping

  int errors_at_start;

  task automatic test_begin(input string name);
    $display("[%0d] %s", cycle, name);
    errors_at_start = errors;
  endtask

  task automatic test_end(input string name);
    if (errors == errors_at_start) begin
      $display("[%0d] %s: pass", cycle, name);
      tests_passed++;
    end else begin
      $display("[%0d] %s: FAIL (%0d errors)", cycle, name, errors - errors_at_start);
      tests_failed++;
    end
  endtask

  task automatic wait_links_taken(input int count_0, input int count_1, input int limit);
    int waited = 0;
    while ((link_taken[0] < count_0 || link_taken[1] < count_1) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("link words not taken in time");
    end
  endtask

  task automatic wait_links_empty(input int limit);
    wait_links_taken(link_queued[0], link_queued[1], limit);
  endtask

  task automatic wait_own_reports(input int count, input int limit);
    int waited = 0;
    while (own_seen.size() < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (own_seen.size() < count) begin
      fail($sformatf("%0d own reports expected, %0d seen", count, own_seen.size()));
    end
  endtask

  // read a tile and check each word leaves four cycles after its command
  task automatic read_tile(input int local_lane, input int words, input logic release_after);
    int first_cycle;
    int responses;
    rsp_cycle.delete();
    first_cycle = cycle + 1;
    for (int w = 0; w < words; w++) begin
      cmd_issue(CmdRead, Lane0 | 4'(local_lane), 9'(w), !release_after && w == words - 1);
    end
    if (release_after) begin
      cmd_issue(CmdRelease, Lane0 | 4'(local_lane), 9'd0, 1'b1);
    end
    idle(8);
    responses = rsp_cycle.size();
    if (responses != words) begin
      fail($sformatf("lane %0d: %0d words read, %0d returned", local_lane, words, responses));
    end
    for (int w = 0; w < responses && w < words; w++) begin
      if (rsp_cycle[w] != first_cycle + w + 4) begin
        fail($sformatf("word %0d left at cycle %0d, expected %0d", w, rsp_cycle[w], first_cycle + w + 4));
      end
    end
  endtask

  function automatic int tile_words(input logic [19:0] report);
    return (int'(report[13:0]) + 15) / 16;
  endfunction

  // Main sequence

  int          tile_end_taken [2];
  logic [19:0] own_report_0;
  logic [19:0] own_report_1;
  int          reset_fall_cycle;
  int          ready_rise_cycle;

  initial begin
    core_reset = 1'b1;
    bist_mode = 1'b0;
    cmd_in_valid = 1'b0;
    cmd_in_op = '0;
    cmd_in_lane = '0;
    cmd_in_addr = '0;
    cmd_in_last = 1'b0;
    rsp_in_valid = 1'b0;
    rsp_in_data = '0;
    rsp_in_rpt_valid = 1'b0;
    rsp_in_rpt_kind = 1'b0;
    rsp_in_rpt_id = '0;
    rsp_in_rpt_overflow = 1'b0;
    rsp_in_rpt_value = '0;
    $display("pair_tb: pair %0d, lanes %0d and %0d", PairIndex, Lane0, Lane0 + 1);
    idle(6);
    core_reset <= 1'b0;
    idle(4);
    checking = 1'b1;

    // commands for other partitions pass through untouched
    test_begin("command pass-through");
    foreign_only = 1'b1;
    for (int i = 0; i < 80; i++) begin
      logic [3:0] lane;
      do lane = 4'($urandom); while (lane[3:1] == Lane0[3:1]);
      if ($urandom % 4 != 0) begin
        cmd_issue($urandom % 2 == 0 ? CmdRead : CmdRelease, lane, 9'($urandom), 1'($urandom));
      end else begin
        idle(1);
      end
    end
    idle(3);
    foreign_only = 1'b0;
    test_end("command pass-through");

    // words and reports from the west pass in two cycles
    test_begin("response pass-through");
    for (int i = 0; i < 80; i++) begin
      rsp_in_valid <= 1'($urandom);
      rsp_in_data <= {$urandom, $urandom, $urandom, $urandom};
      rsp_in_rpt_valid <= 1'($urandom);
      rsp_in_rpt_kind <= 1'($urandom);
      rsp_in_rpt_id <= 4'($urandom);
      rsp_in_rpt_overflow <= 1'($urandom);
      rsp_in_rpt_value <= 14'($urandom);
      idle(1);
    end
    rsp_in_valid <= 1'b0;
    rsp_in_rpt_valid <= 1'b0;
    idle(4);
    if (own_seen.size() != 0) begin
      fail("own report without a tile");
    end
    test_end("response pass-through");

    // Stream symbols at full rate. The symbols after the tile end wait until
    // the tile is read, so the buffers stay full for a while.
    test_begin("link full rate");
    for (int k = 0; k < 2; k++) begin
      link_row_load(k, 8'd0);
      link_push_symbols(k, 160);
      link_push(k, {2'b11, 30'd0});
      tile_end_taken[k] = link_queued[k];
      link_push_symbols(k, 4);
    end
    wait_links_taken(tile_end_taken[0], tile_end_taken[1], 1000);
    for (int k = 0; k < 2; k++) begin
      int longest;
      longest = 0;
      for (int i = 4; i < 160; i++) begin
        int gap;
        gap = symbol_cycle[k][i] - symbol_cycle[k][i - 1];
        if (gap > longest) begin
          longest = gap;
        end
      end
      $display("  lane %0d: 160 symbols in %0d cycles, longest spacing %0d", k,
               symbol_cycle[k][159] - symbol_cycle[k][0], longest);
      if (symbol_takes[k] < 160 || longest > 2) begin
        fail($sformatf("lane %0d did not take one symbol every two cycles", k));
      end
    end
    test_end("link full rate");

    // own reports wait while reports from the west pass
    test_begin("report merge");
    for (int i = 0; i < BurstCycles; i++) begin
      rsp_in_rpt_valid <= 1'b1;
      rsp_in_rpt_kind <= RptSize;
      rsp_in_rpt_id <= Lane0 ^ 4'b0100;
      rsp_in_rpt_overflow <= 1'b0;
      rsp_in_rpt_value <= 14'(i);
      idle(1);
    end
    rsp_in_rpt_valid <= 1'b0;
    wait_own_reports(2, 100);
    if (lane_pending_together != 2'b11) begin
      fail("the two lanes never held a report at the same time");
    end
    if (own_seen.size() == 2) begin
      own_report_0 = own_seen[0];
      own_report_1 = own_seen[1];
      $display("  own reports: lane %0d size %0d, lane %0d size %0d, at cycles %0d and %0d",
               own_report_0[18:15], own_report_0[13:0], own_report_1[18:15], own_report_1[13:0],
               own_cycle[0], own_cycle[1]);
      if (own_report_0[18:15] != Lane0 || own_report_1[18:15] != (Lane0 | 4'd1)) begin
        fail("own reports not in lane order");
      end
      if (own_cycle[0] != passed_last_cycle + 1 || own_cycle[1] != passed_last_cycle + 2) begin
        fail("own reports did not follow the burst at once");
      end
    end
    test_end("report merge");

    // read lane 0's tile to its last word, read one word of lane 1 and release it
    test_begin("tile reads and release");
    read_tile(0, tile_words(own_report_0), 1'b0);
    read_tile(1, 1, 1'b1);
    link_push(1, {2'b11, 30'd0});
    wait_links_empty(50);
    wait_own_reports(3, 100);
    if (own_seen.size() >= 3) begin
      read_tile(1, tile_words(own_seen[2]), 1'b0);
    end
    test_end("tile reads and release");

    // reset with words offered on both links
    test_begin("reset pipeline");
    own_seen.delete();
    own_cycle.delete();
    for (int k = 0; k < 2; k++) begin
      link_row_load(k, 8'd0);
      link_push_symbols(k, 200);
    end
    idle(60);

    // Drain the buffers and offer new words just as the lanes enter reset,
    // so that any word taken in the first reset cycle is seen.
    link_drop(0);
    link_drop(1);
    idle(10);
    core_reset <= 1'b1;
    idle(1);
    link_push_symbols(0, 20);
    link_push_symbols(1, 20);
    while (!dut.reset_q2) begin
      idle(1);
    end
    if (sym_ready != 2'b00) begin
      fail("sym_ready high in the first cycle the lanes are in reset");
    end
    idle(4);
    core_reset <= 1'b0;
    idle(1);
    for (int k = 0; k < 2; k++) begin
      link_drop(k);
      link_row_load(k, 8'd0);
    end
    link_push_symbols(0, 40);
    link_push(0, {2'b11, 30'd0});
    link_push(1, {2'b11, 30'd0});
    reset_fall_cycle = -1;
    ready_rise_cycle = -1;
    while (ready_rise_cycle < 0) begin
      if (reset_fall_cycle < 0 && !dut.reset_q2) begin
        reset_fall_cycle = cycle;
      end
      if (sym_ready == 2'b11) begin
        ready_rise_cycle = cycle;
      end
      idle(1);
    end
    $display("  lanes leave reset at cycle %0d, sym_ready rises at cycle %0d", reset_fall_cycle,
             ready_rise_cycle);
    if (ready_rise_cycle != reset_fall_cycle) begin
      fail("sym_ready did not rise with the lanes leaving reset");
    end
    if (reset_takes != 0) begin
      fail($sformatf("%0d link words taken while the lanes were in reset", reset_takes));
    end
    wait_links_empty(400);
    wait_own_reports(2, 200);
    if (own_seen.size() == 2) begin
      for (int i = 0; i < 2; i++) begin
        int local_lane;
        local_lane = int'(own_seen[i][15]);
        if (local_lane == 1 && own_seen[i][13:0] != 14'd1) begin
          fail("an empty tile is not one byte");
        end
        read_tile(local_lane, tile_words(own_seen[i]), 1'b0);
        if (local_lane == 1 && rsp_out_data[7:0] != 8'h80) begin
          fail("an empty tile does not hold 0x80");
        end
      end
    end
    test_end("reset pipeline");

    // BIST commands on all eight wrappers
    test_begin("BIST commands");
    own_seen.delete();
    bist_mode <= 1'b1;
    idle(2);
    for (int k = 0; k < 2; k++) begin
      link_push_symbols(k, 1);
    end
    cmd_issue(CmdBistClear, 4'd0, 9'd0, 1'b0);
    for (int a = 0; a < 8; a++) begin
      cmd_issue(CmdBistWrite, 4'd0, {1'b0, 8'(a)}, 1'b0);
    end
    cmd_issue(CmdBistWrite, 4'd0, {1'b1, 8'd8}, 1'b0);
    for (int a = 0; a < 8; a++) begin
      cmd_issue(CmdBistRead, 4'd0, {1'b0, 8'(a)}, 1'b0);
    end
    cmd_issue(CmdBistRead, 4'd0, {1'b1, 8'd8}, 1'b0);
    idle(6);
    cmd_issue(CmdBistReport, 4'd0, 9'd0, 1'b0);
    wait_own_reports(1, 20);

    // read again with two macros stuck
    force dut.u_lane_0.u_tile_hi.u_macro.rd_out = '1;
    force dut.g_lane_1.u_lane_1.u_cdf_lo.u_macro.rd_out = '0;
    for (int a = 0; a < 8; a++) begin
      cmd_issue(CmdBistRead, 4'd0, {1'b0, 8'(a)}, 1'b0);
    end
    cmd_issue(CmdBistRead, 4'd0, {1'b1, 8'd8}, 1'b0);
    idle(6);
    release dut.u_lane_0.u_tile_hi.u_macro.rd_out;
    release dut.g_lane_1.u_lane_1.u_cdf_lo.u_macro.rd_out;
    cmd_issue(CmdBistReport, 4'd0, 9'd0, 1'b0);
    wait_own_reports(2, 20);
    cmd_issue(CmdBistClear, 4'd0, 9'd0, 1'b0);
    idle(4);
    cmd_issue(CmdBistReport, 4'd0, 9'd0, 1'b0);
    wait_own_reports(3, 20);
    if (own_seen.size() == 3) begin
      $display("  fail bits: %02h, %02h, %02h", own_seen[0][7:0], own_seen[1][7:0], own_seen[2][7:0]);
      if (own_seen[0][7:0] != 8'h00 || own_seen[1][7:0] != 8'h18 || own_seen[2][7:0] != 8'h00) begin
        fail("BIST fail bits differ from the corrupted macros (expected 00, 18, 00)");
      end
      if (own_seen[0][19] != RptBist) begin
        fail("BIST report not of kind 1");
      end
    end
    if (link_taken[0] != link_queued[0] - 1 || link_taken[1] != link_queued[1] - 1) begin
      fail("a link word was taken in BIST mode");
    end
    link_drop(0);
    link_drop(1);
    idle(2);
    bist_mode <= 1'b0;
    test_end("BIST commands");

    test_begin("link word order");
    $display("  %0d words reached a lane out of order or changed", order_errors);
    if (order_errors != 0) begin
      fail("the skid buffers changed the link words");
    end
    test_end("link word order");

    $display("pair_tb: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "pair_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $fatal(1, "pair_tb: time-out");
  end

endmodule
