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
  int go_written = 0;
  longint steady_start = 0;
  longint waiting_start = 0;
  longint held_start = 0;
  int go_held_frame = -1;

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

  // ERROR is clear from power-up until the first case, so reg_irq must stay
  // low as the register port leaves reset.
  task automatic check_quiet_irq();
    for (int cycle_after = 1; cycle_after <= 8; cycle_after++) begin
      @(posedge reg_clk);
      #(0.1);
      if (reg_irq !== 1'b0)
        fail($sformatf("reg_irq %b in cycle %0d after reg_rst_n rose, with ERROR clear", reg_irq, cycle_after));
    end
  endtask

  task automatic power_up();
    note("power-up: both resets low, core and register clocks running");
    assert_core_reset();
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(2.3);
    reg_rst_n = 1'b1;
    fork
      check_quiet_irq();
    join_none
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
    frames_queued = 0;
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
      wait (go_held_frame != frame || frames_stop);
      if (frames_stop)
        break;
      u_regs.write(RegCtrl, 32'h1);
      go_written++;
      frames_queued = frame + 1;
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
    check_idle_lanes($sformatf("case %s end", case_name));
    note($sformatf("case %s end: %0d written, %0d dropped since reset, ERROR %08h",
                   case_name, frames_written, frames_dropped, expected_error));
    note($sformatf("case %s end: %0d words checked at full rate, %0d row words while a lane waits, %s",
                   case_name, u_links.steady_words - steady_start, u_links.waiting_words - waiting_start,
                   $sformatf("%0d cycles with a next tile held", u_links.held_cycles - held_start)));
  endtask

  // Idle lanes out of reset raise sym_ready in every other cycle.
  task automatic check_idle_lanes(string when);
    logic [15:0] previous;
    if (sym_valid !== 16'h0) begin
      fail($sformatf("%s: sym_valid %04h, so the idle lanes cannot be checked", when, sym_valid));
      return;
    end
    @(posedge core_clk);
    #(0.1);
    previous = sym_ready;
    repeat (8) begin
      @(posedge core_clk);
      #(0.1);
      if ((sym_ready ^ previous) !== 16'hffff)
        fail($sformatf("%s: idle lanes go from sym_ready %04h to %04h, not every other cycle", when, previous,
                       sym_ready));
      previous = sym_ready;
    end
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
    go_written = 0;
    steady_start = u_links.steady_words;
    waiting_start = u_links.waiting_words;
    held_start = u_links.held_cycles;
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
    32'h0003_07ff, 32'h03ff_ff7f, 32'hfedc_ba98, 32'h7654_3210, 32'h0000_0123,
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

  // Accesses back to back, reads and writes to different registers in turn, so
  // that a read returning the previous access's data shows.
  task automatic check_back_to_back();
    int started = u_regs.back_to_back_count;
    int accesses = u_regs.access_count;
    logic [31:0] values [4] = '{32'h0001_0523, 32'h01a5_3c41, 32'h8765_4321, 32'hfedc_ba99};
    logic [11:0] places [4] = '{RegFrameCfg, RegHdrCfg, RegGroupEndLo, RegGroupEndHi};
    note("registers: accesses back to back, each started in the first reg_clk cycle after reg_ack fell");
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 4; index++)
        u_regs.write(places[index], values[index] ^ 32'(round * 32'h0000_0101));
      for (int index = 3; index >= 0; index--) begin
        u_regs.check(places[index], values[index] ^ 32'(round * 32'h0000_0101), "back-to-back read");
        u_regs.check(RegId, IdValue, "back-to-back read of ID");
      end
      u_regs.write(RegFrmHdr + 12'(4 * round), 32'h0f1e_2d3c + 32'(round));
      u_regs.write(RegSeqHdr + 12'(4 * round), 32'h1357_9bdf + 32'(round));
      u_regs.check(RegFrmHdr + 12'(4 * round), 32'h0f1e_2d3c + 32'(round), "back-to-back read of FRM_HDR");
      u_regs.write(RegFrmHdr + 12'(4 * round), 32'h2468_ace0 + 32'(round));
      u_regs.check(RegSeqHdr + 12'(4 * round), 32'h1357_9bdf + 32'(round), "back-to-back read of SEQ_HDR");
      u_regs.check(RegFrmHdr + 12'(4 * round), 32'h2468_ace0 + 32'(round), "back-to-back read of FRM_HDR");
    end
    if (u_regs.back_to_back_count - started < u_regs.access_count - accesses - 1)
      fail($sformatf("only %0d of %0d accesses started back to back", u_regs.back_to_back_count - started,
                     u_regs.access_count - accesses));
  endtask

  // Every register but ID reads its reset value after a core reset.
  task automatic check_reset_values(string when);
    for (int index = 0; index < 12; index++)
      u_regs.check(MapAddr[index], MapExpect[index], {when, ", register reset value"});
    u_regs.check(RegSeqHdr, 32'h0, {when, ", SEQ_HDR word 0"});
    u_regs.check(RegFrmHdr + 12'h07c, 32'h0, {when, ", FRM_HDR word 31"});
  endtask

  //--------------------------------------------------------------------------
  // temporal units of several frames

  task automatic check_status_bits(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] status;
    u_regs.read(RegStatus, status);
    note($sformatf("%s: STATUS %08h", what, status));
    if ((status & mask) !== expected)
      fail($sformatf("%s: STATUS reads %08h, expected %08h in the bits %08h", what, status, expected, mask));
  endtask

  // Check tu_open beside seq_hdr, each alone.
  task automatic check_frame_cfg_bits();
    note("registers: FRAME_CFG tu_open and seq_hdr read back alone");
    u_regs.write(RegFrameCfg, 32'h0002_0000);
    u_regs.check(RegFrameCfg, 32'h0002_0000, "FRAME_CFG with tu_open alone");
    u_regs.write(RegFrameCfg, 32'hfffd_ffff);
    u_regs.check(RegFrameCfg, 32'h0001_07ff, "FRAME_CFG with every bit but tu_open");
    u_regs.write(RegFrameCfg, 32'h0);
    u_regs.check(RegStatus, 32'h0, "STATUS before the first frame");
  endtask

  // Read STATUS between the frames of the units case, with out_ready held low
  // so that no frame ends during the read. Frame 1 is queued while frame 0's
  // long last tile is coded, and the go of frame 3 is held until frame 2 has
  // ended, so the packer stands idle with the unit open.
  localparam int IdleCycles = 64;

  task automatic hold_and_check(logic [31:0] mask, logic [31:0] expected, string what);
    u_stream.hold_low = 1;
    check_status_bits(mask, expected, what);
    u_stream.hold_low = 0;
  endtask

  // Take the last beats of a frame one at a time with out_ready low between
  // them, and read STATUS before each: the frame is in progress until its last
  // beat is taken, even while that beat waits behind another.
  localparam int TailBytes = 64;

  task automatic step_frame_tail(int frame, logic [31:0] mask, logic [31:0] expected);
    int steps = 0;
    wait (out_unit > frame || (out_unit == frame && unit_length[frame] - out_unit_bytes <= TailBytes));
    u_stream.hold_low = 1;
    repeat (IdleCycles) @(posedge core_clk);
    while (out_unit == frame && steps < 16) begin
      check_status_bits(mask, expected, $sformatf("frame %0d with %0d bytes left", frame,
                                                  unit_length[frame] - out_unit_bytes));

      // take one beat
      @(posedge core_clk);
      #(0.1);
      u_stream.hold_low = 0;
      @(posedge core_clk);
      #(0.1);
      u_stream.hold_low = 1;
      repeat (4) @(posedge core_clk);
      steps++;
    end
    if (steps < 2)
      fail($sformatf("units: only %0d beats of frame %0d taken one at a time", steps, frame));
  endtask

  task automatic run_unit_steps();
    note("units: STATUS pending, busy and tu_open at each frame of each unit");
    go_held_frame = 3;
    fork
      run_case("units");
      begin
        wait (case_running);

        // take of the queued frame at the end of an open frame
        wait (go_written >= 2);
        if (out_unit != 0)
          fail("units: frame 0 ended before frame 1 was queued, so its take is not checked");
        hold_and_check(32'h0000_0023, 32'h0000_0003, "frame 1 queued behind frame 0");
        step_frame_tail(0, 32'h0000_0023, 32'h0000_0003);
        hold_and_check(32'h0000_0023, 32'h0000_0022, "frame 0 ended with its unit open, frame 1 taken");
        wait (out_unit >= 2);
        hold_and_check(32'h0000_0020, 32'h0000_0000, "unit of two frames ended");

        // idle between the frames of a unit
        step_frame_tail(2, 32'h0000_0023, 32'h0000_0002);
        u_stream.hold_low = 0;
        repeat (IdleCycles) @(posedge core_clk);
        if (out_valid !== 1'b0)
          fail("units: a beat offered after frame 2 with nothing queued");
        check_status_bits(32'hffff_ffff, 32'h0000_0020, "frame 2 ended with its unit open, nothing queued");
        repeat (IdleCycles) @(posedge core_clk);
        check_status_bits(32'hffff_ffff, 32'h0000_0020, "unit still open and idle");
        go_held_frame = -1;
        wait (out_unit >= 4);
        hold_and_check(32'h0000_0020, 32'h0000_0020, "second frame of a unit of three ended");
        wait (out_unit >= 5);
        hold_and_check(32'h0000_0020, 32'h0000_0000, "unit of three frames ended");
        wait (out_unit >= 7);
        hold_and_check(32'h0000_0020, 32'h0000_0020, "first frame of a unit without sequence header ended");
      end
    join
    go_held_frame = -1;
  endtask

  // An overflow in the second frame of a two-frame unit voids the unit, while
  // the first frame stays counted as written.
  task automatic run_unit_drops();
    note("unit_drops: overflows inside temporal units");
    fork
      run_case("unit_drops");
      begin
        int written_before;
        int dropped_before;
        logic [31:0] expected_error;
        wait (case_running);
        written_before = frames_written;
        dropped_before = frames_dropped;
        if (!frame_cfg[0][17] || !frame_dropped[1] || frame_dropped[2] || expect_values[unit_start[2]] !== 12'h012)
          fail("unit_drops: the case does not drop frame 1 of an open unit and start frame 2 with a delimiter");

        // frame 1's first group leaves ahead of the overflow in its second
        wait ((out_unit == 1 && out_unit_bytes > 0) || frames_dropped > dropped_before);
        if (frames_dropped > dropped_before)
          fail("unit_drops: frame 1 dropped before any of its bytes left");
        else
          note("unit_drops: frame 0 written with its unit open, frame 1 leaving");
        wait (frames_dropped > dropped_before);
        u_stream.hold_low = 1;
        if (frames_written != written_before + 1)
          fail($sformatf("unit_drops: %0d frames written before the abort, expected 1",
                         frames_written - written_before));
        u_regs.check(RegFrameCount, {16'(frames_dropped), 16'(frames_written)},
                     "unit_drops: FRAME_COUNT after the abort of a unit of two frames");
        expected_error = {pending_overflow_lanes, 15'h0, 1'b1};
        u_regs.check(RegError, expected_error, "unit_drops: ERROR after the abort of a unit of two frames");
        repeat (2) u_regs.step();
        if (reg_irq !== 1'b1)
          fail("unit_drops: reg_irq low after the abort of a unit of two frames");
        check_status_bits(32'h0000_0020, 32'h0000_0000, "unit_drops: unit aborted");
        u_stream.hold_low = 0;
        wait (out_unit >= 3);
        note("unit_drops: frame 2 written as a new unit after the abort");
      end
    join
  endtask

  // Groups of frames that continue a unit meet the latency bound too.
  task automatic run_latency_units(inout int worst);
    int groups = 0;
    run_case("units", 1);
    for (int frame = 0; frame < frame_count; frame++)
      groups += unit_groups[frame];
    if (latency_checked != groups)
      fail($sformatf("case units: latency checked on %0d of %0d groups", latency_checked, groups));
    worst = (latency_worst > worst) ? latency_worst : worst;
  endtask

  // A register port reset keeps FRAME_CFG, tu_open included, and the first
  // access after it reads the value back.
  task automatic check_reg_reset_access();
    logic [31:0] value = 32'h0003_0213;
    logic [31:0] data;
    bit timed_out;
    note("register port reset with tu_open set, FRAME_CFG read in the first cycle after it");
    u_regs.write(RegFrameCfg, value);
    u_regs.acquire();
    #(2.1);
    reg_rst_n = 1'b0;
    u_ports.reg_armed = 0;
    repeat (6) u_regs.step();
    #(3.3);
    reg_rst_n = 1'b1;
    u_ports.reg_armed = 1;
    u_regs.request(1'b0, RegFrameCfg, '0);
    u_regs.wait_ack(data, timed_out);
    if (timed_out || data !== value)
      fail($sformatf("first read after a register port reset returns FRAME_CFG %08h, expected %08h", data, value));
    u_regs.complete(data, 1'b0, RegFrameCfg);
    u_regs.release_port();
    u_regs.write(RegFrameCfg, 32'h0);
  endtask

  // Cut a case with a core reset while its first unit is open and nothing is
  // queued, then run it again: its first frame must start with its delimiter.
  task automatic cut_open_unit(string name);
    logic [31:0] data;
    note($sformatf("core reset: case %s cut with its first temporal unit open", name));
    fork
      run_case(name);
      begin
        wait (case_running);
        wait (go_written >= 1);
        frames_stop = 1;
        wait (!frames_running);
        wait (out_unit >= 1);
        repeat (IdleCycles) @(posedge core_clk);
        check_status_bits(32'hffff_ffff, 32'h0000_0020, "frame 0 ended with its unit open, nothing queued");
        u_regs.write(RegFrameCfg, frame_cfg[0]);
        u_regs.check(RegFrameCfg, frame_cfg[0], "FRAME_CFG of frame 0 before the core reset");
        @(posedge core_clk);
        #(0.3 * core_period_ns);
        u_links.reset_hold = 1;
        note($sformatf("core_rst_n low with the unit open, %0d bytes of frame 0 taken", unit_length[0]));
        assert_core_reset();
        repeat (12) @(posedge core_clk);
        u_links.reset_hold = 0;
        u_links.restart_request = 1;
        u_stream.restart_request = 1;
        repeat (3) @(posedge core_clk);
        #(0.41);
        release_core_reset();
        u_regs.read(RegStatus, data);
        if (data !== 32'h0)
          fail($sformatf("STATUS reads %08h in the first access after a core reset with a unit open", data));
        u_regs.check(RegFrameCfg, 32'h0, "FRAME_CFG after a core reset with tu_open set");
        note($sformatf("case %s: rerun after the core reset", name));
        frames_stop = 0;
        program_frames();
      end
    join
  endtask

  //--------------------------------------------------------------------------
  // tests

  task automatic test_smoke();
    watchdog_ns = 100000.0;
    check_register_map();
    check_back_to_back();
    check_frame_cfg_bits();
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
    run_case("large_tiles");

    // Keep the burst tile right after large_tiles. Its spilled bytes are 0xFF,
    // so a missing last write shows only where lane 1's buffer still holds
    // other bytes, and memories that start as all ones would hide it.
    run_case(BurstCase);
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
    go_lost_wanted = 0;
    run_case("overflows");
    run_unit_drops();
  endtask

  task automatic test_tiles();
    string names [2] = '{"sizes", "tile_counts"};
    int worst = 0;
    watchdog_ns = 300000.0;
    note($sformatf("tiles: each group's last tile end held until the output is idle, latency bound %0d cycles",
                   GroupLatencyBound));
    latency_armed = 1;
    foreach (names[index]) begin
      int groups = 0;
      run_case(names[index], 1);
      for (int frame = 0; frame < frame_count; frame++)
        if (!frame_dropped[frame])
          groups += unit_groups[frame];
      if (latency_checked != groups)
        fail($sformatf("case %s: latency checked on %0d of %0d groups", names[index], latency_checked, groups));
      worst = (latency_worst > worst) ? latency_worst : worst;
    end
    run_latency_units(worst);
    latency_armed = 0;
    $display("FIGURE group_latency_max_cycles %0d", worst);
  endtask

  // Hold out_ready low from before the first go until no link word has been
  // taken for HoldQuietCycles, so that every lane with a further tile waits for
  // the packer with its next tile offered. The first beat must still be offered.
  localparam int FirstBeatCycles = 64;
  localparam int HoldQuietCycles = 400;
  localparam int HoldMaxCycles = 40000;

  task automatic run_held_case(string name);
    longint held_before = u_links.held_cycles;
    longint waiting_before = u_links.waiting_words;
    note($sformatf("case %s with out_ready held low from before the first go", name));
    u_stream.hold_low = 1;
    fork
      run_case(name);
      begin
        logic [31:0] status;
        longint go_cycle;
        longint hold_start;
        wait (case_running);
        wait (go_written > 0);
        go_cycle = cycle;
        while (out_valid !== 1'b1 && cycle < go_cycle + FirstBeatCycles)
          @(posedge core_clk);
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid still low %0d cycles after the go, with out_ready low", FirstBeatCycles));
        else
          note($sformatf("first beat offered %0d cycles after the go was acknowledged, out_ready low",
                         cycle - go_cycle));
        hold_start = cycle;
        while (cycle < u_links.last_take_cycle + HoldQuietCycles && cycle < hold_start + HoldMaxCycles)
          @(posedge core_clk);
        u_regs.read(RegStatus, status);
        if (status !== 32'h0000_0006)
          fail($sformatf("STATUS %08h while the first frame waits for out_ready, expected busy and hdr_busy",
                         status));
        if (out_unit_bytes != 0 || out_valid !== 1'b1)
          fail("the first beat was withdrawn or taken while out_ready was low");
        note($sformatf("out_ready raised after %0d cycles, %0d lanes on their next tile held for %0d cycles",
                       cycle - hold_start, held_lanes(), u_links.held_cycles - held_before));
        u_stream.hold_low = 0;
      end
    join
    if (u_links.held_cycles == held_before || u_links.waiting_words == waiting_before)
      fail($sformatf("case %s: holding out_ready low kept no lane from its next tile", name));
  endtask

  function automatic int held_lanes();
    int count = 0;
    for (int lane = 0; lane < LaneCount; lane++)
      if (sym_valid[lane] && u_links.waiting(lane))
        count++;
    return count;
  endfunction

  task automatic test_early_close();
    watchdog_ns = 200000.0;
    run_case("early_close");
    run_held_case("early_close");
    run_unit_steps();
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
    run_case("units");
  endtask

  // Cut a case with a core reset while every sym_valid is held high, access a
  // register in the first cycle after it, and run the whole case again. The cut
  // comes 16 bytes into the second unit, or once every lane is coding a long
  // literal while no register write is in flight (a read in flight waits out the
  // reset and is harmless).
  localparam int LiteralWaitCycles = 40000;

  task automatic cut_case(string name, bit in_literals);
    logic [31:0] data;
    if (in_literals)
      note($sformatf("core reset: case %s cut while every lane codes a long literal", name));
    else
      note($sformatf("core reset: case %s cut in its second frame", name));
    fork
      run_case(name);
      begin
        wait (case_running);
        if (in_literals) begin
          longint limit = cycle + LiteralWaitCycles;
          while ((u_links.literal_lanes() < LaneCount || (u_regs.job_valid && u_regs.job_write)) &&
                 cycle < limit && out_unit < frame_count)
            @(posedge core_clk);
          if (u_links.literal_lanes() < LaneCount)
            fail($sformatf("case %s: only %0d lanes code a long literal at once", name, u_links.literal_lanes()));
          frames_stop = 1;
        end else begin
          wait (out_unit >= 1 && out_unit_bytes >= 16 || out_unit >= frame_count);
          frames_stop = 1;
          wait (!frames_running);
        end
        if (out_unit >= frame_count)
          fail($sformatf("case %s ended before the core reset", name));
        @(posedge core_clk);
        #(0.3 * core_period_ns);
        u_links.reset_hold = 1;
        note($sformatf("core_rst_n low, sym_valid %04h held high, unit %0d, %0d lanes in literals", sym_valid,
                       out_unit, u_links.literal_lanes()));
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
        wait (!frames_running);
        note($sformatf("case %s: rerun after the core reset", name));
        frames_stop = 0;
        program_frames();
      end
    join
  endtask

  task automatic test_core_reset();
    watchdog_ns = 300000.0;
    cut_case("sizes", 0);
    cut_case("long_literals", 1);
    test_reset_after_ack();
    check_reg_reset_access();
    cut_open_unit("units");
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

  // Cycle k after a change of bist_mode is the one that the k-th core_clk edge
  // samples. bist_done is first high in cycle BistDoneCycles after bist_mode
  // rises, and the result is last seen in cycle BistHoldCycles after it falls.
  localparam int BistDoneCycles = 2588;
  localparam int BistHoldCycles = 3;

  // With bist_mode held high through a core reset, a new run starts as the
  // core leaves reset. The top's own reset ends six cycles after core_rst_n
  // rises, and the run then counts as if bist_mode had risen there. The
  // interface guide gives no figure for this case yet.
  localparam int BistResetDoneCycles = 6 + BistDoneCycles;

  // Stuck read bit of the fault phase, first in macro 43 (lane 0's high tile
  // buffer in u_pair_5) and then in one macro of every partition, each at
  // another place in its partition, so that every partition's report must
  // land in its own byte of the fail map.
  localparam int FaultMacro = 43;
  localparam int FaultBit = 77;

  // Macro 8p+m is macro m of u_pair_p: 0 and 1 are lane 0's CDF bank, 2 and 3
  // its tile buffer, and 4 to 7 the same for lane 1.
  function automatic string macro_path(int macro);
    string banks [4] = '{"u_cdf_lo", "u_cdf_hi", "u_tile_lo", "u_tile_hi"};
    string lane = "u_lane_0";
    if (macro % 8 >= 4)
      lane = "g_lane_1.u_lane_1";
    return $sformatf("u_pair_%0d.%s.%s.u_macro", macro / 8, lane, banks[macro % 4]);
  endfunction

  function automatic logic [63:0] partition_faults();
    logic [63:0] map = '0;
    for (int pair = 0; pair < 8; pair++)
      map[8 * pair + 7 - pair] = 1'b1;
    return map;
  endfunction

  task automatic place_faults(logic [63:0] map);
    fakeram_256x128_fault::macros.delete();
    fakeram_256x128_fault::stuck_bit = FaultBit;
    fakeram_256x128_fault::stuck_value = 1'b0;
    for (int macro = 0; macro < 64; macro++)
      if (map[macro])
        fakeram_256x128_fault::macros.push_back(macro_path(macro));
  endtask

  // Wait for bist_done and give the cycle that first samples it high. Look
  // shortly after each edge, so that every edge counts once.
  task automatic wait_bist_done(output int cycles);
    int edges = 0;
    while (bist_done !== 1'b1 && edges < 10000) begin
      @(posedge core_clk);
      #(0.1);
      edges++;
      if (bist_fail !== 1'b0 && bist_done !== 1'b1)
        fail($sformatf("bist_fail %b before bist_done, %0d cycles into the run", bist_fail, edges));
    end
    cycles = edges + 1;
  endtask

  // Result of a finished run at the pins and in STATUS and the fail map
  task automatic check_bist_result(logic [63:0] expected_map);
    logic [31:0] data;
    if (bist_fail !== (expected_map != '0))
      fail(expected_map == '0 ? "bist_fail high" : $sformatf("bist_fail %b with a failing macro", bist_fail));
    u_regs.read(RegStatus, data);
    if (expected_map == '0 && data !== 32'h0000_0008)
      fail($sformatf("STATUS %08h after BIST, expected bist_done alone", data));
    if (expected_map != '0 && data !== 32'h0000_0018)
      fail($sformatf("STATUS %08h after BIST, expected bist_done and bist_fail", data));
    u_regs.check(RegBistFailLo, expected_map[31:0], "BIST_FAIL_LO");
    u_regs.check(RegBistFailHi, expected_map[63:32], "BIST_FAIL_HI");
  endtask

  // Memory BIST: March C- on every macro, then a return to functional mode.
  task automatic run_bist(logic [63:0] expected_map = '0);
    int done_cycles;
    stop_clocks();
    note($sformatf("bist mode with sym_ready %04h, out_valid %b", sym_ready, out_valid));
    test_mode = 1'b1;
    bist_mode = 1'b1;
    start_clocks();
    wait_bist_done(done_cycles);
    if (bist_done !== 1'b1) begin
      fail("bist_done does not rise in 10,000 cycles");
      return;
    end
    note($sformatf("bist_done in cycle %0d, bist_fail %b", done_cycles, bist_fail));
    if (done_cycles != BistDoneCycles)
      fail($sformatf("bist_done rose in cycle %0d after bist_mode, expected %0d", done_cycles, BistDoneCycles));
    check_bist_result(expected_map);
    repeat (200) @(posedge core_clk);
    if (bist_done !== 1'b1)
      fail("bist_done fell while bist_mode is high");
  endtask

  // Lower bist_mode with the clocks stopped, then check that the result stays
  // for BistHoldCycles and clears after.
  task automatic leave_bist(logic expected_fail);
    stop_clocks();
    bist_mode = 1'b0;
    test_mode = 1'b0;
    start_clocks();
    for (int cycle_after = 2; cycle_after <= 9; cycle_after++) begin
      @(posedge core_clk);
      #(0.1);
      if (cycle_after <= BistHoldCycles && (bist_done !== 1'b1 || bist_fail !== expected_fail))
        fail($sformatf("bist_done %b bist_fail %b in cycle %0d after bist_mode fell, expected the result to stay",
                       bist_done, bist_fail, cycle_after));
      if (cycle_after > BistHoldCycles && (bist_done !== 1'b0 || bist_fail !== 1'b0))
        fail($sformatf("bist_done %b bist_fail %b in cycle %0d after bist_mode fell", bist_done, bist_fail,
                       cycle_after));
    end
  endtask

  task automatic test_bist();
    int done_cycles;
    logic [63:0] spread_map = partition_faults();
    watchdog_ns = 100000.0;
    for (int session = 0; session < 2; session++) begin
      if (session == 0)
        note("BIST: first run, ended by bist_mode falling");
      else
        note("BIST: second run, ended by a core reset");
      run_bist();
      if (session == 0) begin
        leave_bist(1'b0);
      end else begin
        #(0.45);
        assert_core_reset();
        repeat (8) @(posedge core_clk);
        if (bist_done !== 1'b0)
          fail("bist_done still high 8 cycles after core_rst_n fell");
        stop_clocks();
        bist_mode = 1'b0;
        test_mode = 1'b0;
        start_clocks();
        for (int cycle_after = 2; cycle_after <= 9; cycle_after++) begin
          @(posedge core_clk);
          #(0.1);
          if (bist_done !== 1'b0 || bist_fail !== 1'b0)
            fail($sformatf("bist_done %b bist_fail %b in cycle %0d after bist_mode fell", bist_done, bist_fail,
                           cycle_after));
        end
        #(0.3);
        release_core_reset();
        repeat (12) @(posedge core_clk);
      end
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail("bist_done or bist_fail high after leaving bist mode");
      u_regs.check(RegStatus, 32'h0, "STATUS after leaving bist mode");
      run_case(session == 0 ? "early_close" : "smoke");
    end

    // fault in one macro
    note($sformatf("BIST: third run, bit %0d of macro %0d (%s) stuck at 0", FaultBit, FaultMacro,
                   macro_path(FaultMacro)));
    place_faults(64'(1) << FaultMacro);
    run_bist(64'(1) << FaultMacro);

    // lift the fault and reset the core with bist_mode held high
    note("BIST: fault lifted, core reset with bist_mode held high");
    place_faults('0);
    #(0.45);
    assert_core_reset();
    repeat (8) @(posedge core_clk);
    #(0.1);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b 8 cycles after core_rst_n fell", bist_done, bist_fail));
    @(posedge core_clk);
    #(0.3);
    release_core_reset();

    // fourth run from the end of the reset, with the fail map cleared meanwhile
    note("BIST: fourth run, started by the end of the core reset");
    fork
      wait_bist_done(done_cycles);
      begin
        repeat (20) @(posedge core_clk);
        u_regs.check(RegStatus, 32'h0, "STATUS in the run after the core reset");
        u_regs.check(RegBistFailLo, 32'h0, "BIST_FAIL_LO in the run after the core reset");
        u_regs.check(RegBistFailHi, 32'h0, "BIST_FAIL_HI in the run after the core reset");
      end
    join
    if (bist_done !== 1'b1) begin
      fail("bist_done does not rise in 10,000 cycles after the core reset");
      return;
    end
    note($sformatf("bist_done in cycle %0d after core_rst_n rose, bist_fail %b", done_cycles, bist_fail));
    if (done_cycles != BistResetDoneCycles)
      fail($sformatf("bist_done rose in cycle %0d after core_rst_n, expected %0d", done_cycles, BistResetDoneCycles));
    check_bist_result('0);
    leave_bist(1'b0);

    // fault in every partition at once
    note($sformatf("BIST: fifth run, bit %0d stuck at 0 in macros %016h", FaultBit, spread_map));
    place_faults(spread_map);
    run_bist(spread_map);
    leave_bist(1'b1);
    place_faults('0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail high after leaving bist mode");
    u_regs.check(RegStatus, 32'h0, "STATUS after leaving bist mode");
    u_regs.check(RegBistFailLo, spread_map[31:0], "BIST_FAIL_LO after leaving bist mode");
    u_regs.check(RegBistFailHi, spread_map[63:32], "BIST_FAIL_HI after leaving bist mode");

    // Run once more without a core reset: every fail flag of the last run must clear.
    note("BIST: sixth run, faults lifted, no core reset since the failing run");
    run_bist('0);
    leave_bist(1'b0);
    u_regs.check(RegBistFailLo, 32'h0, "BIST_FAIL_LO after a clean run that followed a failing one");
    u_regs.check(RegBistFailHi, 32'h0, "BIST_FAIL_HI after a clean run that followed a failing one");
  endtask

  //--------------------------------------------------------------------------
  // shift session watch

  // A pulse of shift_clkc comes at the rising edge of test_clk at which
  // shift_phase read c just before. Every flop of a partition then runs on its
  // column's shift clock, so sym_ready of column c may change only at those
  // pulses, and an idle lane changes it at every pulse of its column. The last
  // rule, and a core reset carried by shift_clk0, hold only while the flops keep
  // their function: once scan_out shows chain data, the top's flops shift scan
  // data instead, so those checks are left out of that session with a note.
  bit shift_watch = 0;
  bit scan_seen = 0;
  int reset_misses = 0;
  logic [1:0] phase_next = 2'd0;
  int pulse_column = 0;
  realtime pulse_ns = -1.0;
  longint test_edges = 0;
  int column_pulses [4] = '{0, 0, 0, 0};
  int ready_changes [LaneCount];
  longint first_change_edge [LaneCount];
  int first_change_pulse [LaneCount];
  logic [15:0] ready_seen = '0;

  always @(negedge test_clk)
    phase_next = shift_phase;

  always @(posedge test_clk) begin
    pulse_ns = $realtime;
    pulse_column = int'(phase_next);
    test_edges++;
    if (shift_watch)
      column_pulses[pulse_column]++;
  end

  always @(sym_ready)
    if (shift_watch) begin
      for (int lane = 0; lane < LaneCount; lane++)
        if (sym_ready[lane] !== ready_seen[lane]) begin
          if ($realtime != pulse_ns)
            fail($sformatf("shift: sym_ready[%0d] changed to %b between test_clk edges", lane, sym_ready[lane]));
          else if (lane / 4 != pulse_column)
            fail($sformatf("shift: sym_ready[%0d] changed to %b at a pulse of shift_clk%0d, not shift_clk%0d", lane,
                           sym_ready[lane], pulse_column, lane / 4));
          ready_changes[lane]++;
          if (first_change_edge[lane] < 0) begin
            first_change_edge[lane] = test_edges;
            first_change_pulse[lane] = column_pulses[0];
          end
        end
      ready_seen = sym_ready;
    end

  task automatic start_watch();
    for (int lane = 0; lane < LaneCount; lane++) begin
      ready_changes[lane] = 0;
      first_change_edge[lane] = -1;
    end
    for (int column = 0; column < 4; column++)
      column_pulses[column] = 0;
    ready_seen = sym_ready;
    reset_misses = 0;
    shift_watch = 1;
  endtask

  // One shift burst of cycles test_clk cycles, starting at phase 0. With
  // reset_pulses above 0, sym_ready must be low from that many shift_clk0
  // pulses on.
  task automatic shift_burst(int burst, int cycles, int reset_pulses = 0);
    note($sformatf("shift: burst %0d of %0d test_clk cycles, core_rst_n %b, sym_ready %04h",
                   burst, cycles, core_rst_n, sym_ready));
    if (shift_phase !== 2'd0)
      fail($sformatf("burst %0d: shift_phase %0d before the first pulse", burst, shift_phase));
    start_watch();
    test_run = 1'b1;
    for (int count = 0; count < cycles; count++) begin
      @(posedge test_clk);
      #(0.1);
      if (shift_phase !== 2'((count + 1) % 4))
        fail($sformatf("burst %0d after pulse %0d: shift_phase %0d, expected %0d", burst, count, shift_phase,
                       (count + 1) % 4));
      if (shift_phase == 2'd0) begin
        if (scan_out !== 32'h0)
          scan_seen = 1;
        scan_in = $urandom;
      end
      if (reset_pulses > 0 && column_pulses[0] >= reset_pulses && sym_ready !== 16'h0) begin
        if (reset_misses == 0)
          note($sformatf("burst %0d: sym_ready %04h %0d shift_clk0 pulses into a core reset", burst, sym_ready,
                         column_pulses[0]));
        reset_misses++;
      end
    end
    test_run = 1'b0;
    #(2.0 * test_period_ns);
    shift_watch = 0;
    if (reset_misses > 0 && !scan_seen)
      fail($sformatf("burst %0d: sym_ready high in %0d cycles from %0d shift_clk0 pulses into a core reset", burst,
                     reset_misses, reset_pulses));
  endtask

  function automatic bit functional_session(string what);
    if (scan_seen)
      note($sformatf("shift: scan_out shows chain data, so %s is not checked in this session", what));
    return !scan_seen;
  endfunction

  // Every lane changed sym_ready at every pulse of its column.
  task automatic check_idle_toggles(int burst);
    if (!functional_session("the idle lanes' sym_ready"))
      return;
    for (int lane = 0; lane < LaneCount; lane++)
      if (ready_changes[lane] != column_pulses[lane / 4])
        fail($sformatf("burst %0d: sym_ready[%0d] changed at %0d of %0d pulses of shift_clk%0d", burst, lane,
                       ready_changes[lane], column_pulses[lane / 4], lane / 4));
  endtask

  // After a core reset in shift mode every lane starts to change again, no
  // earlier than ShiftReleasePulses shift_clk0 pulses and all within one shift
  // period.
  task automatic check_reset_release();
    longint first = test_edges;
    longint last = 0;
    if (!functional_session("the release of the core reset"))
      return;
    for (int lane = 0; lane < LaneCount; lane++) begin
      if (first_change_edge[lane] < 0) begin
        fail($sformatf("burst 4: sym_ready[%0d] never changed after the core reset", lane));
        continue;
      end
      first = (first_change_edge[lane] < first) ? first_change_edge[lane] : first;
      last = (first_change_edge[lane] > last) ? first_change_edge[lane] : last;
      if (first_change_pulse[lane] < ShiftReleasePulses)
        fail($sformatf("burst 4: sym_ready[%0d] rose after %0d shift_clk0 pulses out of the core reset", lane,
                       first_change_pulse[lane]));
    end
    if (last - first > 3)
      fail($sformatf("burst 4: lanes leave the core reset %0d test_clk cycles apart, more than one shift period",
                     last - first));
  endtask

  task automatic shift_capture();
    scan_en = 1'b0;
    core_run = 1'b1;
    repeat (2) @(posedge core_clk);
    core_run = 1'b0;
    #(2.0 * core_period_ns);
    scan_en = 1'b1;
  endtask

  // Shift phase generator: cleared with test_mode low, then counting on test_clk.
  // The partitions run on their column's shift clock and the top's core domain
  // on shift_clk0, so a core reset reaches the lanes in shift_clk0 pulses: within
  // eight of them and one shift period after core_rst_n falls, and not before
  // the third after it rises.
  localparam int ShiftResetPulses = 9;
  localparam int ShiftReleasePulses = 3;

  task automatic test_shift();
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

    // Ignore the output port until reset_all() ends, because the capture pulses
    // run the packer from scan data, which may offer a beat.
    u_stream.discard = 1;
    u_ports.core_armed = 0;
    u_ports.reg_armed = 0;
    for (int burst = 0; burst < 3; burst++) begin
      shift_burst(burst, 32 + 8 * burst);
      check_idle_toggles(burst);
      shift_capture();
    end

    // core reset through the shift clocks
    note("shift: core_rst_n low for a burst, then high for a burst");
    core_rst_n = 1'b0;
    shift_burst(3, 64, ShiftResetPulses);
    #(0.7);
    core_rst_n = 1'b1;
    shift_burst(4, 64);
    check_reset_release();

    note("shift: back to functional mode, both resets, smoke case");
    #(1.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    start_clocks();
    reset_all();
    run_case("smoke");
  endtask

  // Longest span with a tile open in every lane, sampled on the falling edge
  // because the link driver opens and closes tiles at the rising edge
  real all_open_start_ns = -1.0;
  real all_open_end_ns = -1.0;
  real span_start_ns = -1.0;

  always @(negedge core_clk) begin
    bit every_lane_open;
    every_lane_open = 1;
    for (int lane = 0; lane < LaneCount; lane++)
      every_lane_open &= u_links.tile_open[lane];
    if (every_lane_open && span_start_ns < 0.0)
      span_start_ns = $realtime;
    if (!every_lane_open && span_start_ns >= 0.0) begin
      if ($realtime - span_start_ns > all_open_end_ns - all_open_start_ns) begin
        all_open_start_ns = span_start_ns;
        all_open_end_ns = $realtime;
      end
      span_start_ns = -1.0;
    end
  end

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
    $display("FIGURE all_open_start_ns %0.3f", all_open_start_ns);
    $display("FIGURE all_open_end_ns %0.3f", all_open_end_ns);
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
