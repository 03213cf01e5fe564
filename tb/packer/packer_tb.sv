// Packer unit testbench

`timescale 1ns / 1ps

module packer_tb;

  localparam int MaxFrames = 64;
  localparam int MaxTiles = 64;
  localparam int MaxTileWords = 1 << 18;
  localparam int MaxExpect = 1 << 20;
  localparam int LaneLatency = 2;

  // run settings
  string folder;
  int    ready_percent;
  int    max_cycles;
  int    seed;

  // case files
  logic [31:0]  meta_mem [8];
  logic [31:0]  frame_mem [MaxFrames * 53];
  logic [127:0] tile_mem [MaxTileWords];
  logic [11:0]  expect_mem [MaxExpect];
  logic [19:0]  group_mem [MaxFrames * 16];
  int frame_total;
  int expect_total;

  // core reset in mid-traffic: lane reset_lane's report of frame reset_frame reaching the packer in
  // cycle T holds the reset high from cycle T + reset_delay for reset_cycles cycles
  int reset_frame;
  int reset_lane;
  int reset_delay;
  int reset_cycles;
  logic started = 1'b0;
  logic core_reset_done = 1'b0;

  // tiles of each lane in order
  int lane_tiles [16];
  int tile_frame [16][MaxTiles];
  int tile_base [16][MaxTiles];
  int tile_size [16][MaxTiles];
  int tile_overflow [16][MaxTiles];
  int tile_delay [16][MaxTiles];
  logic [15:0] frame_overflow_lanes [MaxFrames];
  int dropped_frames [MaxFrames];
  int dropped_total;

  // design under test
  logic          clk;
  logic          reset;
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
  logic          unit_open;
  logic [1:0]    cmd_valid;
  logic [5:0]    cmd_op;
  logic [7:0]    cmd_lane;
  logic [17:0]   cmd_addr;
  logic [1:0]    cmd_last;
  logic [1:0]    rsp_valid;
  logic [255:0]  rsp_data;
  logic [1:0]    rpt_valid;
  logic [7:0]    rpt_lane;
  logic [1:0]    rpt_overflow;
  logic [27:0]   rpt_size;
  logic          out_valid;
  logic          out_ready;
  logic [127:0]  out_data;
  logic [4:0]    out_count;
  logic          out_last;
  logic          out_abort;

  top_packer dut (.*);

  // chain model state
  typedef struct packed {
    logic       valid;
    logic [2:0] op;
    logic [3:0] lane;
    logic [8:0] addr;
    logic       last;
  } command_t;

  typedef struct packed {
    logic         valid;
    logic [127:0] data;
  } response_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  lane;
    logic        overflow;
    logic [13:0] size;
    logic [7:0]  frame;
  } report_t;

  command_t  cmd_stage [2][5];
  response_t rsp_in_q [2][4];
  response_t rsp_out_q [2][4];
  response_t rsp_top [2];
  report_t   rpt_in_q [2][4];
  report_t   rpt_out_q [2][4];
  report_t   rpt_top [2];

  // lane model state: 0 coding, 1 closed, 2 reported, 3 no tiles left
  int        lane_phase [16];
  int        lane_tile [16];
  longint    lane_close_at [16];
  int        lane_next_addr [16];
  response_t lane_pipe [16][LaneLatency];

  longint cycle;
  int     errors;
  int     units_done;
  int     frames_done_seen;
  int     frames_dropped_seen;
  int     overflow_events_seen;
  int     expect_ptr;
  int     unit_index;
  int     unit_offset;
  longint previous_take;
  byte    unit_bytes [$];
  longint report_arrival [MaxFrames][16];
  int     latency_measured;
  int     latency_max;
  logic   held_valid;
  logic [135:0] held_beat;
  logic [31:0] random_state;

  // host state
  int     host_frame;
  int     host_wait;

  task automatic fail(input string message);
    errors++;
    $display("PACKER ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int lane_column(input int lane);
    return lane / 4;
  endfunction

  function automatic int lane_row(input int lane);
    return (lane / 2) % 2;
  endfunction

  // load the case
  initial begin
    int index;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "PACKER FAIL: no +case=FOLDER");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("cycles=%d", max_cycles)) begin
      max_cycles = 2000000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int m = 0; m < 8; m++) begin
      meta_mem[m] = '1;
    end
    $readmemh({folder, "/meta.hex"}, meta_mem);
    frame_total = int'(meta_mem[0]);
    expect_total = int'(meta_mem[2]);
    reset_cycles = int'(meta_mem[4]);
    reset_frame = int'(meta_mem[5]);
    reset_lane = int'(meta_mem[6]);
    reset_delay = int'(meta_mem[7]);
    if (meta_mem[7] === '1 || $isunknown(meta_mem[7])) begin
      $fatal(1, "PACKER FAIL: %s/meta.hex holds fewer than 8 lines", folder);
    end
    if (frame_total < 1 || frame_total > MaxFrames || int'(meta_mem[1]) > MaxTileWords
        || expect_total > MaxExpect) begin
      $fatal(1, "PACKER FAIL: case %s is out of the bench's range", folder);
    end
    if (reset_cycles > 0 && (reset_frame >= frame_total - 1 || reset_lane > 15 || reset_delay < 1)) begin
      $fatal(1, "PACKER FAIL: core reset of case %s is out of the bench's range", folder);
    end
    $readmemh({folder, "/frames.hex"}, frame_mem, 0, frame_total * 53 - 1);
    $readmemh({folder, "/tiles.hex"}, tile_mem, 0, int'(meta_mem[1]) - 1);
    $readmemh({folder, "/expect.hex"}, expect_mem, 0, expect_total - 1);
    $readmemh({folder, "/groups.hex"}, group_mem, 0, frame_total * 16 - 1);

    // split the tiles by lane
    index = 0;
    dropped_total = 0;
    for (int l = 0; l < 16; l++) begin
      lane_tiles[l] = 0;
    end
    for (int f = 0; f < frame_total; f++) begin
      int tiles;
      tiles = int'(frame_mem[53 * f][3:0]) + 1;
      frame_overflow_lanes[f] = '0;
      if (frame_mem[53 * f + 4][0]) begin
        dropped_frames[dropped_total] = f;
        dropped_total++;
      end
      for (int t = 0; t < tiles; t++) begin
        int k;
        k = lane_tiles[t];
        if (k >= MaxTiles) begin
          $fatal(1, "PACKER FAIL: too many tiles on lane %0d", t);
        end
        tile_frame[t][k] = f;
        tile_size[t][k] = int'(tile_mem[index][15:0]);
        tile_overflow[t][k] = int'(tile_mem[index][16]);
        tile_delay[t][k] = int'(tile_mem[index][63:32]);
        tile_base[t][k] = index + 1;
        if (tile_overflow[t][k] != 0) begin
          frame_overflow_lanes[f][t] = 1'b1;
        end
        index += 1 + (tile_size[t][k] + 15) / 16;
        lane_tiles[t] = k + 1;
      end
    end
    if (index != int'(meta_mem[1])) begin
      $fatal(1, "PACKER FAIL: tiles.hex holds %0d lines, the frames use %0d", meta_mem[1], index);
    end
    $display("packer_tb: case %s, %0d frames (%0d dropped), %0d expected bytes, out_ready %0d%%",
             folder, frame_total, dropped_total, expect_total, ready_percent);
    if (reset_cycles > 0) begin
      $display("packer_tb: core reset of %0d cycles, %0d cycles after lane %0d's report of frame %0d",
               reset_cycles, reset_delay, reset_lane, reset_frame);
    end
  end

  // clock and reset
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Hold the case's core reset from cycle T + reset_delay, where T is the cycle in which the packer
  // samples the awaited report. The wait resumes at the edge of cycle T, before the edge's updates.
  initial begin
    reset = 1'b1;
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    started <= 1'b1;
    if (reset_cycles > 0) begin
      logic arrived;
      arrived = 1'b0;
      while (!arrived) begin
        @(posedge clk);
        for (int r = 0; r < 2; r++) begin
          if (rpt_top[r].valid && int'(rpt_top[r].lane) == reset_lane
              && int'(rpt_top[r].frame) == reset_frame) begin
            arrived = 1'b1;
          end
        end
      end
      repeat (reset_delay - 1) @(posedge clk);
      reset <= 1'b1;
      repeat (reset_cycles) @(posedge clk);
      reset <= 1'b0;
    end
  end

  // host: queue each frame once the payloads may change
  always @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
      host_frame <= started ? reset_frame + 1 : 0;
      host_wait <= 0;
    end else if (frame_valid) begin
      if (frame_take) begin
        frame_valid <= 1'b0;
      end
    end else if (!hdr_busy && host_frame < frame_total) begin
      if (host_wait == 0) begin
        int base;
        base = 53 * host_frame;
        cfg_tiles_minus_1 <= frame_mem[base][3:0];
        cfg_groups_minus_1 <= frame_mem[base][7:4];
        cfg_tile_bits <= frame_mem[base][10:8];
        cfg_seq_hdr <= frame_mem[base][16];
        cfg_seq_len <= frame_mem[base + 1][6:0];
        cfg_frm_len <= frame_mem[base + 1][15:8];
        cfg_tsb_pos <= frame_mem[base + 1][25:16];
        cfg_group_end <= {frame_mem[base + 3], frame_mem[base + 2]};
        for (int w = 0; w < 16; w++) begin
          seq_hdr_bytes[32 * w +: 32] <= frame_mem[base + 5 + w];
        end
        for (int w = 0; w < 32; w++) begin
          frm_hdr_bytes[32 * w +: 32] <= frame_mem[base + 21 + w];
        end
        host_wait <= 1 + int'(next_random() % 4);
      end else if (host_wait == 1) begin
        frame_valid <= 1'b1;
        host_frame <= host_frame + 1;
        host_wait <= 0;
      end else begin
        host_wait <= host_wait - 1;
      end
    end
  end

  // chains and lanes
  always @(posedge clk) begin
    if (reset) begin
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < 5; s++) begin
          cmd_stage[r][s] <= '0;
        end
        for (int c = 0; c < 4; c++) begin
          rsp_in_q[r][c] <= '0;
          rsp_out_q[r][c] <= '0;
          rpt_in_q[r][c] <= '0;
          rpt_out_q[r][c] <= '0;
        end
        rsp_top[r] <= '0;
        rpt_top[r] <= '0;
      end
      // a core reset discards every tile up to the cut frame's, and the next tiles count from it
      for (int l = 0; l < 16; l++) begin
        int k;
        k = 0;
        while (started && k < lane_tiles[l] && tile_frame[l][k] <= reset_frame) begin
          k++;
        end
        lane_tile[l] <= k;
        lane_next_addr[l] <= 0;
        lane_phase[l] <= (k < lane_tiles[l]) ? 0 : 3;
        lane_close_at[l] <= (k < lane_tiles[l]) ? (started ? cycle : 0) + longint'(tile_delay[l][k]) : 0;
        for (int d = 0; d < LaneLatency; d++) begin
          lane_pipe[l][d] <= '0;
        end
      end
    end else begin
      int phase [16];
      int tile [16];
      longint close_at [16];
      int next_addr [16];
      phase = lane_phase;
      tile = lane_tile;
      close_at = lane_close_at;
      next_addr = lane_next_addr;

      // close tiles
      for (int l = 0; l < 16; l++) begin
        if (phase[l] == 0 && cycle >= close_at[l]) begin
          phase[l] = 1;
        end
      end

      // pass commands west; each pair acts on the command in its register
      for (int r = 0; r < 2; r++) begin
        cmd_stage[r][0] <= '{cmd_valid[r], cmd_op[3*r +: 3], cmd_lane[4*r +: 4], cmd_addr[9*r +: 9],
                             cmd_last[r]};
        for (int s = 1; s < 5; s++) begin
          cmd_stage[r][s] <= cmd_stage[r][s-1];
        end
      end
      for (int l = 0; l < 16; l++) begin
        lane_pipe[l][0] <= '0;
      end
      for (int r = 0; r < 2; r++) begin
        for (int s = 1; s < 5; s++) begin
          command_t command;
          int lane;
          command = cmd_stage[r][s];
          lane = int'(command.lane);
          if (command.valid && lane_row(lane) == r && lane_column(lane) == 4 - s) begin
            int k;
            k = tile[lane];
            if (phase[lane] != 2) begin
              fail($sformatf("command op %0d for lane %0d, which holds no reported tile", command.op, lane));
            end else if (command.op == 3'd0) begin
              int words;
              words = (tile_size[lane][k] + 15) / 16;
              if (tile_overflow[lane][k] != 0) begin
                fail($sformatf("read of lane %0d, whose tile overflowed", lane));
              end
              if (int'(command.addr) != next_addr[lane]) begin
                fail($sformatf("lane %0d read word %0d, expected %0d", lane, command.addr, next_addr[lane]));
              end
              if (command.last != (int'(command.addr) == words - 1)) begin
                fail($sformatf("lane %0d read word %0d of %0d with last %0d", lane, command.addr, words,
                               command.last));
              end
              lane_pipe[lane][0] <= '{1'b1, tile_mem[tile_base[lane][k] + int'(command.addr)]};
              next_addr[lane] = int'(command.addr) + 1;
            end else if (command.op != 3'd1) begin
              fail($sformatf("unexpected command op %0d", command.op));
            end
            if (phase[lane] == 2 && (command.op == 3'd1 || command.last)) begin
              if (command.op == 3'd1 && !frame_mem[53 * tile_frame[lane][k] + 4][0]) begin
                fail($sformatf("release of lane %0d in a frame that is not dropped", lane));
              end
              next_addr[lane] = 0;
              tile[lane] = k + 1;
              if (k + 1 < lane_tiles[lane]) begin
                phase[lane] = 0;
                close_at[lane] = cycle + longint'(tile_delay[lane][k + 1]);
              end else begin
                phase[lane] = 3;
              end
            end
          end
        end
      end
      for (int l = 0; l < 16; l++) begin
        for (int d = 1; d < LaneLatency; d++) begin
          lane_pipe[l][d] <= lane_pipe[l][d-1];
        end
      end

      // merge responses and reports east
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 4; c++) begin
          response_t own;
          int lane_0;
          int lane_1;
          lane_0 = 4 * c + 2 * r;
          lane_1 = lane_0 + 1;
          own = '0;
          if (lane_pipe[lane_0][LaneLatency-1].valid) begin
            own = lane_pipe[lane_0][LaneLatency-1];
          end
          if (lane_pipe[lane_1][LaneLatency-1].valid) begin
            if (own.valid) begin
              fail($sformatf("both lanes of column %0d row %0d return words at once", c, r));
            end
            own = lane_pipe[lane_1][LaneLatency-1];
          end
          if (rsp_in_q[r][c].valid && own.valid) begin
            fail($sformatf("words meet at the output of column %0d row %0d", c, r));
          end
          rsp_out_q[r][c] <= rsp_in_q[r][c].valid ? rsp_in_q[r][c] : own;
          rsp_in_q[r][c] <= (c == 0) ? '0 : rsp_out_q[r][c-1];

          if (rpt_in_q[r][c].valid) begin
            rpt_out_q[r][c] <= rpt_in_q[r][c];
          end else if (phase[lane_0] == 1 || phase[lane_1] == 1) begin
            int lane;
            int k;
            lane = (phase[lane_0] == 1) ? lane_0 : lane_1;
            k = tile[lane];
            rpt_out_q[r][c] <= '{1'b1, 4'(lane), tile_overflow[lane][k] != 0, 14'(tile_size[lane][k]),
                                 8'(tile_frame[lane][k])};
            phase[lane] = 2;
          end else begin
            rpt_out_q[r][c] <= '0;
          end
          rpt_in_q[r][c] <= (c == 0) ? '0 : rpt_out_q[r][c-1];
        end
        rsp_top[r] <= rsp_out_q[r][3];
        rpt_top[r] <= rpt_out_q[r][3];
      end

      lane_phase <= phase;
      lane_tile <= tile;
      lane_close_at <= close_at;
      lane_next_addr <= next_addr;
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rsp_valid[r] = rsp_top[r].valid;
      rsp_data[128*r +: 128] = rsp_top[r].data;
      rpt_valid[r] = rpt_top[r].valid;
      rpt_lane[4*r +: 4] = rpt_top[r].lane;
      rpt_overflow[r] = rpt_top[r].overflow;
      rpt_size[14*r +: 14] = rpt_top[r].size;
    end
  end

  // receiver
  always @(posedge clk) begin
    if (reset && !started) begin
      out_ready <= 1'b0;
      random_state <= 32'h1234_5678 ^ 32'(seed);
    end else begin
      out_ready <= (int'(next_random() % 100) < ready_percent);
    end
  end

  // check the output stream
  always @(posedge clk) begin
    if (reset && started) begin
      cycle <= cycle + 1;
      held_valid = 1'b0;

      // The cut unit's bytes are dropped, as the receiver drops a unit without out_last. A beat
      // taken at the reset's first edge belongs to it; after that edge no beat may be offered.
      if (!core_reset_done) begin
        core_reset_done = 1'b1;
        if (unit_index != reset_frame) begin
          fail($sformatf("core reset in unit %0d, expected in unit %0d", unit_index, reset_frame));
        end
        if (expect_ptr >= expect_total || expect_mem[expect_ptr] != 12'h800) begin
          fail("core reset where the expected stream holds no cut unit");
        end else begin
          expect_ptr++;
        end
        $display("packer_tb: unit %0d cut by the core reset at cycle %0d, %0d bytes before it", unit_index,
                 cycle, unit_bytes.size());
        unit_bytes.delete();
        unit_index++;
        unit_offset = 0;
        units_done++;
      end else if (out_valid) begin
        fail("beat offered during the core reset");
      end
    end else if (reset) begin
      cycle <= 0;
      errors = 0;
      units_done = 0;
      frames_done_seen = 0;
      frames_dropped_seen = 0;
      overflow_events_seen = 0;
      expect_ptr = 0;
      unit_index = 0;
      unit_offset = 0;
      previous_take = 0;
      held_valid = 1'b0;
      latency_measured = 0;
      latency_max = 0;
      unit_bytes.delete();
    end else begin
      cycle <= cycle + 1;

      // note report arrivals
      for (int r = 0; r < 2; r++) begin
        if (rpt_top[r].valid) begin
          report_arrival[int'(rpt_top[r].frame)][int'(rpt_top[r].lane)] = cycle;
        end
      end

      // no unknown control after reset
      if ($isunknown({out_valid, busy, hdr_busy, frame_take, frame_done, frame_dropped, overflow_event,
                      cmd_valid})
          || (out_valid && $isunknown({out_count, out_last, out_abort}))
          || (|cmd_valid && $isunknown({cmd_op, cmd_lane, cmd_addr, cmd_last}))) begin
        fail("unknown value on a control output");
      end

      // hold an offered beat until it is taken
      if (held_valid && held_beat != {out_valid, out_data, out_count, out_last, out_abort}) begin
        fail("offered beat changed before it was taken");
      end
      held_valid = out_valid && !out_ready;
      held_beat = {out_valid, out_data, out_count, out_last, out_abort};

      if (out_valid && out_ready) begin
        if (out_abort) begin
          if (!out_last || out_count != 5'd0) begin
            fail("abort beat without out_last or with bytes");
          end
        end else if (out_count == 5'd0 || out_count > 5'd16) begin
          fail($sformatf("beat with out_count %0d", out_count));
        end
        for (int i = 0; i < 16; i++) begin
          if (i < int'(out_count) && !out_abort) begin
            for (int g = 0; g < 16; g++) begin
              if (unit_index < frame_total && int'(group_mem[16 * unit_index + g]) == unit_offset) begin
                longint last_report;
                int first;
                int last;
                int cfg;
                cfg = int'(frame_mem[53 * unit_index]);
                last = int'(frame_mem[53 * unit_index + 2 + g / 8] >> (4 * (g % 8))) & 15;
                first = (g == 0) ? 0 : (int'(frame_mem[53 * unit_index + 2 + (g - 1) / 8] >> (4 * ((g - 1) % 8))) & 15) + 1;
                if (cfg[7:4] == 0) begin
                  first = 0;
                  last = int'(cfg[3:0]);
                end
                last_report = 0;
                for (int l = first; l <= last; l++) begin
                  if (report_arrival[unit_index][l] > last_report) begin
                    last_report = report_arrival[unit_index][l];
                  end
                end
                if (ready_percent == 100 && previous_take <= last_report) begin
                  latency_measured++;
                  if (int'(cycle - last_report) > latency_max) begin
                    latency_max = int'(cycle - last_report);
                  end
                  if (cycle - last_report > 12) begin
                    fail($sformatf("group %0d of frame %0d left %0d cycles after its last report", g,
                                   unit_index, cycle - last_report));
                  end
                end
              end
            end
            unit_bytes.push_back(out_data[8*i +: 8]);
            unit_offset++;
          end
        end
        previous_take = cycle;
        if (out_last) begin
          if (expect_ptr >= expect_total) begin
            fail("temporal unit beyond the expected stream");
          end else if (expect_mem[expect_ptr] == 12'h800) begin
            fail($sformatf("unit %0d ended with out_last, expected it cut by the core reset", unit_index));
            expect_ptr++;
          end else if (out_abort) begin
            if (expect_mem[expect_ptr] != 12'h400) begin
              fail($sformatf("unit %0d aborted, expected it written", unit_index));
              while (expect_ptr < expect_total && !expect_mem[expect_ptr][8]) begin
                expect_ptr++;
              end
            end
            expect_ptr++;
            $display("packer_tb: unit %0d dropped, %0d bytes before the abort", unit_index, unit_bytes.size());
          end else begin
            int mismatches;
            int start_ptr;
            mismatches = 0;
            start_ptr = expect_ptr;
            if (expect_mem[expect_ptr] == 12'h400) begin
              fail($sformatf("unit %0d written, expected it dropped", unit_index));
              expect_ptr++;
            end else begin
              foreach (unit_bytes[i]) begin
                if (expect_ptr >= expect_total || expect_mem[expect_ptr][7:0] != unit_bytes[i]
                    || expect_mem[expect_ptr][8] != (i == unit_bytes.size() - 1)) begin
                  if (mismatches < 8) begin
                    fail($sformatf("unit %0d byte %0d is %02x, expected %03x", unit_index, i, unit_bytes[i],
                                   (expect_ptr < expect_total) ? expect_mem[expect_ptr] : 12'hfff));
                  end
                  mismatches++;
                end
                expect_ptr++;
              end
              while (expect_ptr < expect_total && !expect_mem[expect_ptr - 1][8]) begin
                expect_ptr++;
              end
            end
            $display("packer_tb: unit %0d written, %0d bytes, %0d mismatches", unit_index,
                     expect_ptr - start_ptr, mismatches);
          end
          unit_bytes.delete();
          unit_index++;
          unit_offset = 0;
          units_done++;
        end
      end

      // count unit ends and overflow events
      if (frame_done) begin
        frames_done_seen++;
      end
      if (frame_dropped) begin
        frames_dropped_seen++;
      end
      if (overflow_event) begin
        if (overflow_events_seen >= dropped_total) begin
          fail($sformatf("overflow event with lanes %04x beyond the dropped frames", overflow_lanes));
        end else if (overflow_lanes != frame_overflow_lanes[dropped_frames[overflow_events_seen]]) begin
          fail($sformatf("overflow event with lanes %04x for frame %0d, expected %04x", overflow_lanes,
                         dropped_frames[overflow_events_seen],
                         frame_overflow_lanes[dropped_frames[overflow_events_seen]]));
        end
        overflow_events_seen++;
      end
    end
  end

  // finish the run
  initial begin
    @(negedge reset);
    while (units_done < frame_total && cycle < longint'(max_cycles)) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    if (units_done < frame_total) begin
      fail($sformatf("time-out after %0d cycles with %0d of %0d units", cycle, units_done, frame_total));
    end
    if (out_valid || busy || hdr_busy) begin
      fail("packer not idle after the last unit");
    end
    for (int l = 0; l < 16; l++) begin
      if (lane_tile[l] != lane_tiles[l]) begin
        fail($sformatf("lane %0d handed back %0d of %0d tiles", l, lane_tile[l], lane_tiles[l]));
      end
    end
    if (reset_cycles > 0 && !core_reset_done) begin
      fail("the core reset never came");
    end
    if (frames_done_seen != frame_total - dropped_total - int'(reset_cycles > 0)
        || frames_dropped_seen != dropped_total
        || overflow_events_seen != dropped_total) begin
      fail($sformatf("%0d frame_done, %0d frame_dropped, %0d overflow_event pulses", frames_done_seen,
                     frames_dropped_seen, overflow_events_seen));
    end
    if (expect_ptr != expect_total) begin
      fail($sformatf("%0d of %0d expected bytes seen", expect_ptr, expect_total));
    end
    $display("packer_tb: %0d cycles, group latency measured on %0d groups, longest %0d cycles",
             cycle, latency_measured, latency_max);
    if (errors == 0) begin
      $display("PACKER PASS");
    end else begin
      $display("PACKER FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
