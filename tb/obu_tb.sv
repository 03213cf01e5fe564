// Luzon-OBU top-level testbench
`timescale 1ns/1ps

module obu_tb;
  import obu_tb_pkg::*;

  // Core cycles without a link word or a beat taken before a case counts as hung
  localparam int StallCycles = 20000;

  // clocks
  real core_period_ns = 1.111;
  real reg_period_ns = 10.0;
  real test_period_ns = 1.0;
  logic core_run = 1'b1;
  logic reg_run = 1'b1;
  logic test_run = 1'b0;
  logic core_clk;
  logic reg_clk;
  logic test_clk;

  // design ports
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [15:0] sym_valid;
  logic [15:0] sym_ready;
  logic [511:0] sym_data;
  logic out_valid;
  logic out_ready;
  logic [127:0] out_data;
  logic [4:0] out_count;
  logic out_last;
  logic out_abort;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic [1:0] shift_phase;
  logic bist_mode = 1'b0;
  logic bist_done;
  logic bist_fail;

  // test state
  string test_name = "";
  real watchdog_ns = 200000.0;
  bit frames_stop = 0;
  bit frames_running = 0;
  bit go_lost_wanted = 0;
  bit go_lost_done = 0;

  obu_tb_clock u_core_clock (.period_ns(core_period_ns), .first_edge_ns(1.0), .run(core_run), .clk(core_clk));
  obu_tb_clock u_reg_clock (.period_ns(reg_period_ns), .first_edge_ns(3.7), .run(reg_run), .clk(reg_clk));
  obu_tb_clock u_test_clock (.period_ns(test_period_ns), .first_edge_ns(0.25), .run(test_run), .clk(test_clk));

  obu_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .test_clk    (test_clk),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_data    (sym_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_count   (out_count),
    .out_last    (out_last),
    .out_abort   (out_abort),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .shift_phase (shift_phase),
    .bist_mode   (bist_mode),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  obu_tb_links u_links (
    .core_clk  (core_clk),
    .sym_ready (sym_ready),
    .sym_valid (sym_valid),
    .sym_data  (sym_data)
  );

  obu_tb_stream u_stream (
    .core_clk  (core_clk),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_count (out_count),
    .out_last  (out_last),
    .out_abort (out_abort),
    .out_ready (out_ready)
  );

  obu_tb_regs u_regs (
    .reg_clk   (reg_clk),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  obu_tb_ports u_ports (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .bist_mode  (bist_mode),
    .sym_ready  (sym_ready),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_abort  (out_abort),
    .out_count  (out_count),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Count core cycles on the falling edge, so that every check at a rising edge reads one value.
  always @(negedge core_clk)
    cycle <= cycle + 1;

  //--------------------------------------------------------------------------
  // run control

  task automatic finish_run();
    if (error_count == 0) begin
      note($sformatf("test %s done, %0d register accesses", test_name, u_regs.access_count));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic show_state();
    $display("  state at cycle %0d:", cycle);
    u_links.show_state();
    u_stream.show_state();
  endtask

  initial begin
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    show_state();
    finish_run();
  end

  //--------------------------------------------------------------------------
  // resets and clocks

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    u_stream.discard = 1;
    frames_written = 0;
    frames_dropped = 0;
    pending_overflow_lanes = '0;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    u_stream.discard = 0;
  endtask

  task automatic power_up();
    note("power-up: both resets low, core and register clocks running");
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(2.3);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(0.37);
    release_core_reset();
    repeat (12) @(posedge core_clk);
    u_ports.core_armed = 1;
    repeat (2) @(posedge reg_clk);
    u_ports.reg_armed = 1;
  endtask

  // Stop every clock low, as a mode change requires, and wait out the slowest.
  task automatic stop_clocks();
    core_run = 1'b0;
    reg_run = 1'b0;
    test_run = 1'b0;
    #(2.0 * reg_period_ns + 1.0);
    if (core_clk !== 1'b0 || reg_clk !== 1'b0 || test_clk !== 1'b0)
      fail("a clock did not stop low");
  endtask

  task automatic start_clocks();
    core_run = 1'b1;
    reg_run = 1'b1;
  endtask

  // Reset both domains with the clocks running, then arm the port checks again.
  task automatic reset_all();
    u_ports.core_armed = 0;
    u_ports.reg_armed = 0;
    #(0.61);
    assert_core_reset();
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(1.7);
    reg_rst_n = 1'b1;
    #(0.9);
    release_core_reset();
    repeat (12) @(posedge core_clk);
    u_ports.core_armed = 1;
    repeat (2) @(posedge reg_clk);
    u_ports.reg_armed = 1;
  endtask

  //--------------------------------------------------------------------------
  // cases

  // Program every frame: configuration, then payloads once hdr_busy and pending
  // are low, then CTRL.go.
  task automatic program_frames();
    logic [31:0] status;
    frames_running = 1;
    for (int frame = 0; frame < frame_count && !frames_stop; frame++) begin
      int seq_words = (int'(frame_hdr_cfg[frame][6:0]) + 3) / 4;
      int frm_words = (int'(frame_hdr_cfg[frame][15:8]) + 3) / 4;
      u_regs.write(RegFrameCfg, frame_cfg[frame]);
      u_regs.write(RegHdrCfg, frame_hdr_cfg[frame]);
      u_regs.write(RegGroupEndLo, frame_group_end[frame][31:0]);
      u_regs.write(RegGroupEndHi, frame_group_end[frame][63:32]);
      do begin
        if (frames_stop)
          break;
        u_regs.read(RegStatus, status);
      end while (status[0] || status[2]);
      if (frames_stop)
        break;
      if (frame_cfg[frame][16])
        for (int word = 0; word < seq_words && word < 16; word++)
          u_regs.write(RegSeqHdr + 12'(4 * word), frame_words[frame*FrameWords + 5 + word]);
      for (int word = 0; word < frm_words && word < 32; word++)
        u_regs.write(RegFrmHdr + 12'(4 * word), frame_words[frame*FrameWords + 21 + word]);
      u_regs.write(RegCtrl, 32'h1);
      if (verbose)
        note($sformatf("frame %0d of %s queued", frame, case_name));
      if (go_lost_wanted && !go_lost_done && frame > 0)
        check_go_lost();
    end
    frames_running = 0;
  endtask

  // Issue a go while a frame is pending. Holding out_ready low keeps the frame in
  // progress from ending, so the queued frame cannot be taken meanwhile.
  task automatic check_go_lost();
    logic [31:0] status;
    logic [31:0] error;
    u_stream.hold_low = 1;
    u_regs.read(RegStatus, status);
    if (status[0]) begin
      note("go while a frame is pending");
      u_regs.write(RegCtrl, 32'h1);
      u_regs.read(RegError, error);
      if (!error[1])
        fail($sformatf("go while pending: ERROR reads %08h, go_lost not set", error));
      repeat (2) u_regs.step();
      if (reg_irq !== 1'b1)
        fail("go while pending: reg_irq low with go_lost set");
      u_regs.read(RegStatus, status);
      if (!status[0])
        fail("go while pending: the queued frame left while out_ready was low");
      u_regs.write(RegError, 32'h2);
      u_regs.read(RegError, error);
      if (error[1])
        fail($sformatf("go_lost not cleared by a write of one: ERROR %08h", error));
      repeat (2) u_regs.step();
      if (reg_irq !== (error != 0))
        fail($sformatf("reg_irq %b with ERROR %08h", reg_irq, error));
      go_lost_done = 1;
    end
    u_stream.hold_low = 0;
  endtask

  // Wait for every unit of the case, and stop the run if nothing moves.
  task automatic wait_units();
    longint last_progress = cycle;
    longint words = u_links.words_taken;
    longint beats = u_stream.beats_taken;
    while (out_unit < frame_count) begin
      repeat (64) @(posedge core_clk);
      if (u_links.words_taken != words || u_stream.beats_taken != beats || u_stream.hold_low) begin
        words = u_links.words_taken;
        beats = u_stream.beats_taken;
        last_progress = cycle;
      end else if (cycle > last_progress + StallCycles) begin
        fail($sformatf("case %s hangs: nothing taken for %0d cycles", case_name, StallCycles));
        show_state();
        finish_run();
      end
    end
  endtask

  // After the last unit: all words taken, the block idle, counters and errors as expected.
  task automatic end_case_checks();
    logic [31:0] expected_error;
    wait (!frames_running);
    if (!u_links.all_sent()) begin
      fail($sformatf("case %s: link words left after the last unit", case_name));
      show_state();
    end
    u_regs.check(RegStatus, 32'h0, $sformatf("case %s end, STATUS", case_name));
    u_regs.check(RegFrameCount, {16'(frames_dropped), 16'(frames_written)},
                 $sformatf("case %s end, FRAME_COUNT (dropped, written)", case_name));
    expected_error = {pending_overflow_lanes, 15'h0, pending_overflow_lanes != 0};
    u_regs.check(RegError, expected_error, $sformatf("case %s end, ERROR", case_name));
    u_regs.step();
    if (reg_irq !== (expected_error != 0))
      fail($sformatf("case %s end: reg_irq %b with ERROR %08h", case_name, reg_irq, expected_error));
    if (expected_error != 0) begin
      u_regs.write(RegError, expected_error);
      u_regs.check(RegError, 32'h0, "ERROR after write one to clear");
      u_regs.step();
      if (reg_irq !== 1'b0)
        fail("reg_irq stays high after ERROR was cleared");
      pending_overflow_lanes = '0;
    end
    note($sformatf("case %s end: %0d written, %0d dropped since reset, ERROR %08h",
                   case_name, frames_written, frames_dropped, expected_error));
  endtask

  // Run cases one at a time in this process, so that the steps above exist once.
  string case_wanted = "";
  bit case_hold = 0;
  bit case_busy = 0;
  bit case_running = 0;

  initial forever begin
    wait (case_busy);
    note($sformatf("case %s: start", case_wanted));
    load_case(case_wanted);
    if (case_hold)
      hold_group_ends();
    latency_checked = 0;
    latency_worst = 0;
    go_lost_done = 0;
    frames_stop = 0;
    u_links.active = 1;
    u_links.restart_request = 1;
    u_stream.restart_request = 1;
    wait (!u_links.restart_request && !u_stream.restart_request);
    case_running = 1;
    fork
      program_frames();
      wait_units();
    join
    end_case_checks();
    case_running = 0;
    case_busy = 0;
  end

  task automatic run_case(string name, bit hold = 0);
    case_wanted = name;
    case_hold = hold;
    case_busy = 1;
    wait (!case_busy);
  endtask

  //--------------------------------------------------------------------------
  // register checks

  // Register map steps: an optional write, then a read that must give the value.
  localparam int MapSteps = 27;
  localparam logic [11:0] MapAddr [MapSteps] = '{
    RegId, RegId | 12'h3, RegCtrl, RegStatus, RegError, RegFrameCfg, RegHdrCfg, RegGroupEndLo,
    RegGroupEndHi, RegBistFailLo, RegBistFailHi, RegFrameCount,
    RegFrameCfg, RegHdrCfg, RegGroupEndLo, RegGroupEndHi, RegFrameCfg | 12'h2,
    RegId, RegFrameCount, RegBistFailLo, RegError,
    12'h02c, 12'h040, 12'h0fc, 12'h140, 12'h280, 12'hffc};
  localparam bit MapWrite [MapSteps] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    1, 1, 1, 1, 1,
    1, 1, 1, 1,
    1, 1, 1, 1, 1, 1};
  localparam logic [31:0] MapData [MapSteps] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    32'hffff_ffff, 32'hffff_ffff, 32'hfedc_ba98, 32'h7654_3210, 32'h0000_0123,
    0, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff,
    32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
  localparam logic [31:0] MapExpect [MapSteps] = '{
    IdValue, IdValue, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    32'h0001_07ff, 32'h03ff_ff7f, 32'hfedc_ba98, 32'h7654_3210, 32'h0000_0123,
    IdValue, 0, 0, 0,
    0, 0, 0, 0, 0, 0};

  task automatic check_register_map();
    note("registers: ID, reset values, writable fields, read-only and unlisted addresses");
    for (int index = 0; index < MapSteps; index++) begin
      if (MapWrite[index])
        u_regs.write(MapAddr[index], MapData[index]);
      u_regs.check(MapAddr[index], MapExpect[index], $sformatf("register map step %0d", index));
    end
    u_regs.check(RegGroupEndLo, 32'hfedc_ba98, "GROUP_END_LO after writes elsewhere");

    note("registers: payload buffers");
    for (int word = 0; word < 48; word++)
      u_regs.write((word < 16 ? RegSeqHdr : RegFrmHdr - 12'h40) + 12'(4 * word), 32'h5e00_0000 | 32'(word * 32'h0103_0507));
    for (int word = 0; word < 48; word++)
      u_regs.check((word < 16 ? RegSeqHdr : RegFrmHdr - 12'h40) + 12'(4 * word), 32'h5e00_0000 | 32'(word * 32'h0103_0507),
                   "payload word");
  endtask

  // Every register but ID reads its reset value after a core reset.
  task automatic check_reset_values(string when);
    for (int index = 0; index < 12; index++)
      u_regs.check(MapAddr[index], MapExpect[index], {when, ", register reset value"});
    u_regs.check(RegSeqHdr, 32'h0, {when, ", SEQ_HDR word 0"});
    u_regs.check(RegFrmHdr + 12'h07c, 32'h0, {when, ", FRM_HDR word 31"});
  endtask

  //--------------------------------------------------------------------------
  // tests

  task automatic test_smoke();
    watchdog_ns = 100000.0;
    check_register_map();
    run_case("smoke");
  endtask

  task automatic test_contexts();
    watchdog_ns = 200000.0;
    run_case("contexts");
    run_case("alphabets");
    run_case("persist");
  endtask

  task automatic test_carries();
    watchdog_ns = 200000.0;
    run_case("carries");
    run_case("sizes");
  endtask

  // Limits, with a go while pending and a register port reset while ERROR is set
  task automatic test_limits();
    watchdog_ns = 300000.0;
    go_lost_wanted = 1;
    note("limits: 8,192 and 8,193 byte tiles, drops, ERROR, FRAME_COUNT, go while pending");
    fork
      run_case("limits");
      begin
        wait (case_running);
        wait (frames_dropped > 0 || !case_running);
        if (frames_dropped == 0) begin
          fail("limits: no frame dropped, so the overflow checks did not run");
        end else begin
          logic [31:0] error;
          logic [31:0] expected = {pending_overflow_lanes, 16'h0001};
          u_regs.read(RegError, error);
          if ((error & expected) !== expected)
            fail($sformatf("ERROR reads %08h after the first dropped frame, expected at least %08h", error, expected));
          if (reg_irq !== 1'b1)
            fail("reg_irq low after a dropped frame");
          note("register port reset with ERROR set");
          u_regs.acquire();
          #(4.1);
          reg_rst_n = 1'b0;
          repeat (6) u_regs.step();
          #(2.9);
          reg_rst_n = 1'b1;
          repeat (6) u_regs.step();
          if (reg_irq !== 1'b1)
            fail("reg_irq does not return after a register port reset while ERROR is set");
          u_regs.release_port();
        end
      end
    join
    if (!go_lost_done)
      fail("go while pending: no frame was pending after a go, so go_lost was not checked");
  endtask

  task automatic test_tiles();
    int groups = 0;
    watchdog_ns = 200000.0;
    note($sformatf("tiles: each group's last tile end held until the output is idle, latency bound %0d cycles",
                   GroupLatencyBound));
    latency_armed = 1;
    run_case("sizes", 1);
    for (int frame = 0; frame < frame_count; frame++)
      if (!frame_dropped[frame])
        groups += unit_groups[frame];
    if (latency_checked != groups)
      fail($sformatf("latency checked on %0d of %0d groups", latency_checked, groups));
    latency_armed = 0;
    $display("FIGURE group_latency_max_cycles %0d", latency_worst);
  endtask

  task automatic test_early_close();
    watchdog_ns = 200000.0;
    run_case("early_close");
  endtask

  task automatic test_stalls();
    watchdog_ns = 300000.0;
    note("stalls: out_ready low 30% of cycles in bursts, gaps of up to 8 cycles on 25% of link words");
    u_stream.ready_percent = 70;
    u_stream.stall_max = 12;
    u_links.gap_percent = 25;
    u_links.gap_max = 8;
    run_case("smoke");
    run_case("early_close");
    run_case("sizes");
  endtask

  // A core reset in mid-traffic with every sym_valid high, a register access in
  // the first cycle after it, and a full rerun of the case.
  task automatic test_core_reset();
    logic [31:0] data;
    string name = "sizes";
    watchdog_ns = 300000.0;
    note($sformatf("core reset: case %s cut in its second frame", name));
    fork
      run_case(name);
      begin
        wait (case_running);
        wait (out_unit >= 1 && out_unit_bytes >= 16 || out_unit >= frame_count);
        if (out_unit >= frame_count)
          fail($sformatf("case %s ended before the core reset", name));
        frames_stop = 1;
        wait (!frames_running);
        @(posedge core_clk);
        #(0.3 * core_period_ns);
        u_links.reset_hold = 1;
        note($sformatf("core_rst_n low, sym_valid %04h held high", sym_valid));
        assert_core_reset();
        repeat (12) @(posedge core_clk);
        u_links.reset_hold = 0;
        u_links.restart_request = 1;
        u_stream.restart_request = 1;
        repeat (3) @(posedge core_clk);
        #(0.41);
        release_core_reset();
        u_regs.read(RegFrameCfg, data);
        if (data !== 32'h0)
          fail($sformatf("FRAME_CFG reads %08h in the first access after a core reset", data));
        check_reset_values("after the core reset");
        note($sformatf("case %s: rerun after the core reset", name));
        frames_stop = 0;
        program_frames();
      end
    join

    test_reset_after_ack();
    run_case("smoke");
  endtask

  // A core reset at each core cycle offset after a read is acknowledged: the read
  // completes with its data, and a write issued during the reset runs after it.
  task automatic test_reset_after_ack();
    note("core reset at core cycle offsets 0 to 19 after a read acknowledge");
    for (int offset = 0; offset < 20; offset++) begin
      logic [31:0] value = 32'h0001_0000 | 32'((offset * 73 + 5) & 12'h7ff);
      logic [31:0] value2 = 32'h0000_0400 | 32'(offset);
      logic [31:0] data;
      bit timed_out;
      u_regs.write(RegFrameCfg, value);
      u_regs.acquire();
      u_regs.request(1'b0, RegFrameCfg, '0);
      u_regs.wait_ack(data, timed_out);
      fork
        automatic int delay = offset;
        begin
          repeat (delay) @(posedge core_clk);
          #(0.2);
          assert_core_reset();
        end
      join_none
      u_regs.complete(data, 1'b0, RegFrameCfg);
      if (timed_out || data !== value)
        fail($sformatf("offset %0d: read acknowledged before the core reset returns %08h, expected %08h",
                       offset, data, value));
      wait (core_rst_n === 1'b0);

      // Start a write in the reset, and release the reset 40 core cycles later.
      u_regs.request(1'b1, RegFrameCfg, value2);
      repeat (40) begin
        @(posedge core_clk);
        if (reg_ack === 1'b1)
          fail($sformatf("offset %0d: write issued in the core reset acknowledged during the reset", offset));
      end
      #(0.3);
      release_core_reset();
      u_regs.wait_ack(data, timed_out);
      if (timed_out)
        fail($sformatf("offset %0d: write issued in the core reset never acknowledged", offset));
      u_regs.complete(data, 1'b1, RegFrameCfg);
      u_regs.release_port();
      u_regs.check(RegFrameCfg, value2, $sformatf("offset %0d: write issued in the core reset", offset));
    end
    u_regs.write(RegFrameCfg, 32'h0);
  endtask

  // Register port resets at reg_clk offsets 0 to 11 into an access while a case
  // runs; the case must complete unharmed.
  task automatic test_reg_reset();
    string name = "sizes";
    int injected = 0;
    watchdog_ns = 300000.0;
    note($sformatf("register port reset: case %s with resets into accesses", name));
    fork
      run_case(name);
      begin
        wait (case_running);
        for (int offset = 0; offset < 12 && case_running && out_unit < frame_count; offset++) begin
          logic [31:0] data;
          bit timed_out;
          bit write;
          write = offset % 2;
          repeat (150) @(posedge core_clk);
          u_regs.acquire();
          u_regs.request(write, write ? 12'h080 : RegId, 32'h5a5a_0000 | 32'(offset));
          for (int count = 0; count < offset; count++) begin
            u_regs.step();
            if (reg_ack === 1'b1)
              u_regs.drop();
          end
          #(2.1);
          reg_rst_n = 1'b0;
          u_regs.drop();
          u_ports.reg_armed = 0;
          repeat (6) u_regs.step();
          #(3.3);
          reg_rst_n = 1'b1;
          u_ports.reg_armed = 1;
          u_regs.request(1'b0, RegId, '0);
          u_regs.wait_ack(data, timed_out);
          if (timed_out || data !== IdValue)
            fail($sformatf("offset %0d: first read after the register port reset returns %08h", offset, data));
          u_regs.complete(data, 1'b0, RegId);
          u_regs.release_port();
          injected++;
          note($sformatf("register port reset %0d cycles into a %s done", offset, write ? "write" : "read"));
        end
      end
    join
    if (injected < 12)
      fail($sformatf("only %0d of 12 register port resets fell inside the case", injected));
    else
      note("12 register port resets done while the case ran");
  endtask

  // Memory BIST: March C- on every macro, then a return to functional mode.
  task automatic run_bist();
    logic [31:0] data;
    int done_cycles = 0;
    stop_clocks();
    note($sformatf("bist mode with sym_ready %04h, out_valid %b", sym_ready, out_valid));
    test_mode = 1'b1;
    bist_mode = 1'b1;
    start_clocks();
    while (bist_done !== 1'b1 && done_cycles < 10000) begin
      @(posedge core_clk);
      done_cycles++;
    end
    if (bist_done !== 1'b1) begin
      fail("bist_done does not rise in 10,000 cycles");
      return;
    end
    note($sformatf("bist_done after %0d core cycles, bist_fail %b", done_cycles, bist_fail));
    if (done_cycles < 2000 || done_cycles > 3500)
      fail($sformatf("BIST took %0d cycles, not about 2,600", done_cycles));
    if (bist_fail !== 1'b0)
      fail("bist_fail high");
    u_regs.read(RegStatus, data);
    if (data !== 32'h0000_0008)
      fail($sformatf("STATUS %08h after BIST, expected bist_done alone", data));
    u_regs.check(RegBistFailLo, 32'h0, "BIST_FAIL_LO");
    u_regs.check(RegBistFailHi, 32'h0, "BIST_FAIL_HI");
    repeat (200) @(posedge core_clk);
    if (bist_done !== 1'b1)
      fail("bist_done fell while bist_mode is high");
  endtask

  task automatic test_bist();
    watchdog_ns = 100000.0;
    for (int session = 0; session < 2; session++) begin
      if (session == 0)
        note("BIST: first run, ended by bist_mode falling");
      else
        note("BIST: second run, ended by a core reset");
      run_bist();
      if (session == 1) begin
        #(0.45);
        assert_core_reset();
        repeat (8) @(posedge core_clk);
        if (bist_done !== 1'b0)
          fail("bist_done still high 8 cycles after core_rst_n fell");
      end
      stop_clocks();
      bist_mode = 1'b0;
      test_mode = 1'b0;
      start_clocks();
      repeat (8) @(posedge core_clk);
      if (session == 1) begin
        #(0.3);
        release_core_reset();
        repeat (12) @(posedge core_clk);
      end
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail("bist_done or bist_fail high after leaving bist mode");
      u_regs.check(RegStatus, 32'h0, "STATUS after leaving bist mode");
      run_case(session == 0 ? "early_close" : "smoke");
    end
  endtask

  // Shift phase generator: cleared with test_mode low, then counting on test_clk.
  task automatic test_shift();
    int phase = 0;
    watchdog_ns = 100000.0;
    note("shift: clear the phase generator with test_mode low");
    test_run = 1'b1;
    repeat (6) @(posedge test_clk);
    repeat (4) begin
      @(posedge test_clk);
      #(0.1);
      if (shift_phase !== 2'd0)
        fail($sformatf("shift_phase %0d with test_mode low", shift_phase));
    end
    stop_clocks();
    test_mode = 1'b1;
    scan_en = 1'b1;
    u_ports.core_armed = 0;
    u_ports.reg_armed = 0;
    for (int burst = 0; burst < 3; burst++) begin
      note($sformatf("shift: burst %0d of %0d test_clk cycles", burst, 32 + 8 * burst));
      if (shift_phase !== 2'd0)
        fail($sformatf("burst %0d: shift_phase %0d before the first pulse", burst, shift_phase));
      test_run = 1'b1;
      for (int count = 0; count < 32 + 8 * burst; count++) begin
        @(posedge test_clk);
        #(0.1);
        phase = (phase + 1) % 4;
        if (shift_phase !== 2'(phase))
          fail($sformatf("burst %0d after pulse %0d: shift_phase %0d, expected %0d", burst, count, shift_phase, phase));
        if (phase == 0)
          scan_in = $urandom;
      end
      test_run = 1'b0;
      #(2.0 * test_period_ns);

      // capture
      scan_en = 1'b0;
      core_run = 1'b1;
      repeat (2) @(posedge core_clk);
      core_run = 1'b0;
      #(2.0 * core_period_ns);
      scan_en = 1'b1;
    end

    note("shift: back to functional mode, both resets, smoke case");
    #(1.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    start_clocks();
    reset_all();
    run_case("smoke");
  endtask

  task automatic test_workload();
    real lane_rate = 0.0;
    real run_rate;
    watchdog_ns = 200000.0;
    note("workload: sixteen lanes at full rate, out_ready high");
    run_case("workload");
    for (int lane = 0; lane < LaneCount; lane++)
      if (lane_open_ns[lane] > 0.0) begin
        note($sformatf("lane %2d: %0d symbols in %0.1f ns of open tiles, %0.4f symbols/ns", lane,
                       lane_symbols[lane], lane_open_ns[lane], lane_symbols[lane] / lane_open_ns[lane]));
        lane_rate += lane_symbols[lane] / lane_open_ns[lane];
      end
    if (run_symbols != symbol_total)
      fail($sformatf("%0d symbols counted on the links, case holds %0d", run_symbols, symbol_total));
    run_rate = run_symbols / (run_last_beat_ns - run_first_word_ns);
    $display("FIGURE symbols_per_ns %0.4f", lane_rate);
    $display("FIGURE run_symbols_per_ns %0.4f", run_rate);
  endtask

  //--------------------------------------------------------------------------
  // main

  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 13);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    note($sformatf("test %s, core_clk %0.3f ns, reg_clk %0.1f ns", test_name, core_period_ns, reg_period_ns));
    power_up();
    case (test_name)
      "smoke": test_smoke();
      "contexts": test_contexts();
      "carries": test_carries();
      "limits": test_limits();
      "tiles": test_tiles();
      "early_close": test_early_close();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "bist": test_bist();
      "shift": test_shift();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
