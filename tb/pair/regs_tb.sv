// Register port and register file testbench

module regs_tb;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrError = 12'h00c;
  localparam logic [11:0] AddrFrameCfg = 12'h010;
  localparam logic [11:0] AddrHdrCfg = 12'h014;
  localparam logic [11:0] AddrGroupEndLo = 12'h018;
  localparam logic [11:0] AddrGroupEndHi = 12'h01c;
  localparam logic [11:0] AddrBistFailLo = 12'h020;
  localparam logic [11:0] AddrBistFailHi = 12'h024;
  localparam logic [11:0] AddrFrameCount = 12'h028;
  localparam logic [11:0] AddrSeqHdr = 12'h100;
  localparam logic [11:0] AddrFrmHdr = 12'h200;

  logic reg_clk = 1'b0;
  logic core_clk = 1'b0;

  always #5 reg_clk = ~reg_clk;
  always #0.5555 core_clk = ~core_clk;

  logic          reg_reset;
  logic          core_reset;
  logic          reg_req;
  logic          reg_write;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          reg_irq;
  logic          access_valid;
  logic          access_write;
  logic [9:0]    access_addr;
  logic [31:0]   access_wdata;
  logic [31:0]   access_rdata;
  logic          error_pending;
  logic          frame_valid;
  logic          frame_take;
  logic [3:0]    cfg_tiles_minus_1;
  logic [3:0]    cfg_groups_minus_1;
  logic [2:0]    cfg_tile_bits;
  logic          cfg_seq_hdr;
  logic [6:0]    cfg_seq_len;
  logic [7:0]    cfg_frm_len;
  logic [9:0]    cfg_tsb_pos;
  logic [63:0]   cfg_group_end;
  logic [511:0]  seq_hdr_bytes;
  logic [1023:0] frm_hdr_bytes;
  logic          busy;
  logic          hdr_busy;
  logic          overflow_event;
  logic [15:0]   overflow_lanes;
  logic          frame_done;
  logic          frame_dropped;
  logic          bist_done;
  logic          bist_fail;
  logic [63:0]   bist_fail_map;

  top_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_reset     (reg_reset),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .error_pending (error_pending)
  );

  top_regfile u_regs (
    .clk                (core_clk),
    .reset              (core_reset),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .error_pending      (error_pending),
    .frame_valid        (frame_valid),
    .frame_take         (frame_take),
    .cfg_tiles_minus_1  (cfg_tiles_minus_1),
    .cfg_groups_minus_1 (cfg_groups_minus_1),
    .cfg_tile_bits      (cfg_tile_bits),
    .cfg_seq_hdr        (cfg_seq_hdr),
    .cfg_seq_len        (cfg_seq_len),
    .cfg_frm_len        (cfg_frm_len),
    .cfg_tsb_pos        (cfg_tsb_pos),
    .cfg_group_end      (cfg_group_end),
    .seq_hdr_bytes      (seq_hdr_bytes),
    .frm_hdr_bytes      (frm_hdr_bytes),
    .busy               (busy),
    .hdr_busy           (hdr_busy),
    .overflow_event     (overflow_event),
    .overflow_lanes     (overflow_lanes),
    .frame_done         (frame_done),
    .frame_dropped      (frame_dropped),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_map      (bist_fail_map)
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

  // delay the core reset through six flops as the top does
  logic core_rst_n = 1'b0;
  logic [5:0] core_reset_pipe;

  always @(posedge core_clk) begin
    core_reset_pipe <= {core_reset_pipe[4:0], !core_rst_n};
  end

  assign core_reset = core_reset_pipe[5];

  // delay the register port reset through its synchronizer
  logic reg_rst_n = 1'b0;
  logic [1:0] reg_reset_pipe;

  always @(posedge reg_clk) begin
    reg_reset_pipe <= {reg_reset_pipe[0], !reg_rst_n};
  end

  assign reg_reset = reg_reset_pipe[1];

  // checks that hold at all times
  logic checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking && access_valid && core_reset) begin
      fail("access acknowledged while the core is in reset");
    end
  end

  always @(posedge reg_clk) begin
    if (checking && reg_reset && (reg_ack || reg_irq)) begin
      fail("reg_ack or reg_irq high while the register port is in reset");
    end
  end

  // host side of the four-phase handshake
  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int cycles);
    int waited;
    waited = 0;
    while (reg_ack) begin
      @(posedge reg_clk);
    end
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 200);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address %03h", addr));
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    int cycles;
    reg_access(1'b1, addr, wdata, unused, cycles);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    int cycles;
    reg_access(1'b0, addr, 32'd0, value, cycles);
    if (value !== expected) begin
      fail($sformatf("read %03h: %08h, expected %08h", addr, value, expected));
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  // packer and BIST stand-ins
  initial begin
    frame_take = 1'b0;
    busy = 1'b0;
    hdr_busy = 1'b0;
    frame_done = 1'b0;
    frame_dropped = 1'b0;
    bist_done = 1'b0;
    bist_fail = 1'b0;
    bist_fail_map = '0;
  end

  typedef enum int {PulseTake, PulseDone, PulseDropped, PulseOverflow} pulse_t;

  logic overflow_pulse = 1'b0;
  logic overflow_at_clear = 1'b0;
  logic overflow_with_clear = 1'b0;

  task automatic core_pulse(input pulse_t which);
    @(posedge core_clk);
    case (which)
      PulseTake: frame_take <= 1'b1;
      PulseDone: frame_done <= 1'b1;
      PulseDropped: frame_dropped <= 1'b1;
      default: overflow_pulse <= 1'b1;
    endcase
    @(posedge core_clk);
    frame_take <= 1'b0;
    frame_done <= 1'b0;
    frame_dropped <= 1'b0;
    overflow_pulse <= 1'b0;
  endtask

  // raise an overflow in the cycle in which a write of ERROR takes effect
  always @(negedge core_clk) begin
    overflow_at_clear <= overflow_with_clear && access_valid && access_write
                         && access_addr == AddrError[11:2];
  end

  assign overflow_event = overflow_pulse || overflow_at_clear;
  assign overflow_lanes = 16'h0100;

  // Main sequence

  logic [31:0] value;
  int          cycles;
  int          outcome_data;
  int          outcome_wait;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (6) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    repeat (4) @(posedge reg_clk);
    checking = 1'b1;

    test_begin("register access");
    reg_access(1'b0, AddrId, 32'd0, value, cycles);
    $display("  read of ID: %08h in %0d reg_clk cycles", value, cycles);
    if (value !== 32'h4c4f4231) begin
      fail("ID differs from 0x4c4f4231");
    end
    if (cycles > 8) begin
      fail("an access takes more than eight reg_clk cycles");
    end
    reg_write_word(AddrFrameCfg, 32'hffff_ffff);
    reg_expect(AddrFrameCfg, 32'h0003_07ff);
    reg_write_word(AddrHdrCfg, 32'hffff_ffff);
    reg_expect(AddrHdrCfg, 32'h03ff_ff7f);
    reg_write_word(AddrGroupEndLo, 32'h7654_3210);
    reg_write_word(AddrGroupEndHi, 32'hfedc_ba98);
    reg_expect(AddrGroupEndLo, 32'h7654_3210);
    reg_expect(AddrGroupEndHi, 32'hfedc_ba98);
    reg_expect(12'h02c, 32'd0);
    reg_expect(12'h140, 32'd0);
    reg_expect(12'h280, 32'd0);
    reg_write_word(AddrId, 32'd0);
    reg_expect(AddrId, 32'h4c4f4231);
    reg_write_word(AddrCtrl, 32'd0);
    reg_expect(AddrCtrl, 32'd0);
    reg_expect(AddrStatus, 32'd0);
    for (int w = 0; w < 16; w++) begin
      reg_write_word(AddrSeqHdr + 12'(4 * w), 32'h5100_0000 + 32'(w));
    end
    for (int w = 0; w < 32; w++) begin
      reg_write_word(AddrFrmHdr + 12'(4 * w), 32'h6200_0000 + 32'(w));
    end
    reg_expect(AddrSeqHdr + 12'h03c, 32'h5100_000f);
    reg_expect(AddrFrmHdr + 12'h07d, 32'h6200_001f);
    if (seq_hdr_bytes[8*4*5 +: 32] !== 32'h5100_0005 || frm_hdr_bytes[8*4*17 +: 32] !== 32'h6200_0011) begin
      fail("payload bytes not in place");
    end
    bist_fail_map = 64'h0123_4567_89ab_cdef;
    bist_done = 1'b1;
    bist_fail = 1'b1;
    busy = 1'b1;
    reg_expect(AddrBistFailLo, 32'h89ab_cdef);
    reg_expect(AddrBistFailHi, 32'h0123_4567);
    reg_expect(AddrStatus, 32'h0000_001a);
    bist_done = 1'b0;
    bist_fail = 1'b0;
    busy = 1'b0;
    test_end("register access");

    test_begin("frame queue");
    reg_write_word(AddrFrameCfg, 32'h0001_0253);
    reg_write_word(AddrHdrCfg, 32'h0123_4020);
    reg_write_word(AddrCtrl, 32'd1);
    reg_expect(AddrStatus, 32'h0000_0001);
    reg_write_word(AddrFrameCfg, 32'h0000_0000);
    if (!frame_valid || cfg_tiles_minus_1 != 4'h3 || cfg_groups_minus_1 != 4'h5 || cfg_tile_bits != 3'd2
        || !cfg_seq_hdr || cfg_seq_len != 7'h20 || cfg_frm_len != 8'h40 || cfg_tsb_pos != 10'h123
        || cfg_group_end != 64'hfedc_ba98_7654_3210) begin
      fail("queued configuration differs from the registers at go");
    end
    reg_write_word(AddrCtrl, 32'd1);
    reg_expect(AddrError, 32'h0000_0002);
    if (!reg_irq) begin
      fail("reg_irq low with ERROR set");
    end
    if (cfg_tiles_minus_1 != 4'h3) begin
      fail("a lost go changed the queued frame");
    end
    core_pulse(PulseTake);
    reg_expect(AddrStatus, 32'h0000_0000);
    reg_write_word(AddrError, 32'h0000_0002);
    reg_expect(AddrError, 32'h0000_0000);
    repeat (3) @(posedge reg_clk);
    if (reg_irq) begin
      fail("reg_irq high with ERROR clear");
    end
    core_pulse(PulseDone);
    core_pulse(PulseDone);
    core_pulse(PulseDropped);
    reg_expect(AddrFrameCount, 32'h0001_0002);
    test_end("frame queue");

    test_begin("error set during clear");
    core_pulse(PulseOverflow);
    reg_expect(AddrError, 32'h0100_0001);
    overflow_with_clear = 1'b1;
    reg_write_word(AddrError, 32'hffff_ffff);
    overflow_with_clear = 1'b0;
    reg_expect(AddrError, 32'h0100_0001);
    reg_write_word(AddrError, 32'hffff_ffff);
    reg_expect(AddrError, 32'h0000_0000);
    test_end("error set during clear");

    // Sweep a core reset across a read: an access that the core has
    // acknowledged completes with its data, any other runs after the reset.
    test_begin("core reset during an access");
    outcome_data = 0;
    outcome_wait = 0;
    for (int offset = 0; offset < 30; offset++) begin
      logic acked_at_reset;
      reg_write_word(AddrGroupEndLo, 32'h1357_9bdf);
      fork
        reg_access(1'b0, AddrGroupEndLo, 32'd0, value, cycles);
        begin
          repeat (offset) @(posedge core_clk);
          core_reset_pulse(6);
        end
        begin
          while (!core_reset) begin
            @(posedge core_clk);
          end
          acked_at_reset = u_reg_port.core_ack;
        end
      join
      if (value === 32'h1357_9bdf) begin
        outcome_data++;
      end else if (value === 32'd0 && !acked_at_reset) begin
        outcome_wait++;
      end else begin
        fail($sformatf("offset %0d: read %08h, acknowledge before the reset %b", offset, value,
                       acked_at_reset));
      end
      repeat (12) @(posedge core_clk);
      reg_expect(AddrGroupEndLo, 32'd0);
    end
    $display("  %0d reads completed with their data, %0d ran after the reset", outcome_data, outcome_wait);
    if (outcome_data == 0 || outcome_wait == 0) begin
      fail("the sweep did not cover both outcomes");
    end
    test_end("core reset during an access");

    // an access that starts while the core is in reset runs after it
    test_begin("access during core reset");
    fork
      core_reset_pulse(20);
      begin
        repeat (4) @(posedge core_clk);
        reg_write_word(AddrGroupEndHi, 32'h2468_ace0);
      end
    join
    reg_expect(AddrGroupEndHi, 32'h2468_ace0);
    test_end("access during core reset");

    // a register port reset abandons the access in flight
    test_begin("register port reset");
    for (int offset = 0; offset < 6; offset++) begin
      reg_write_word(AddrCtrl, 32'd1);
      reg_write_word(AddrCtrl, 32'd1);
      @(posedge reg_clk);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= AddrGroupEndHi;
      reg_wdata <= 32'h0000_0000 + 32'(offset);
      repeat (offset) @(posedge reg_clk);
      reg_rst_n <= 1'b0;
      reg_req <= 1'b0;
      repeat (5) @(posedge reg_clk);
      if (reg_ack || reg_irq) begin
        fail("reg_ack or reg_irq high after the register port reset");
      end
      reg_rst_n <= 1'b1;
      repeat (3) @(posedge reg_clk);
      reg_expect(AddrStatus, 32'h0000_0001);
      if (!reg_irq) begin
        fail("reg_irq low after the register port reset with ERROR set");
      end
      core_pulse(PulseTake);
      reg_write_word(AddrError, 32'hffff_ffff);
    end
    test_end("register port reset");

    $display("regs_tb: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "regs_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "regs_tb: time-out");
  end

endmodule
