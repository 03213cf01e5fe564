// Symbol link driver for the sixteen lanes
`timescale 1ns/1ps

module obu_tb_links
  import obu_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic [15:0]  sym_ready,
  output logic [15:0]  sym_valid,
  output logic [511:0] sym_data
);

  // A word on a lane with nothing to send while the core is in reset
  localparam logic [31:0] FillerWord = 32'hc000_0000;

  // Symbols taken two cycles apart before the next one must follow two cycles
  // later. The run must be longer than the words a lane can buffer ahead of a
  // literal or a row load, which is four (input register, skid buffer, slot).
  localparam int SteadyWords = 8;

  // The packer holds at most 16 words of tile data and two beats in its output
  // registers, so a lane with more bytes than this of its last tile still to
  // leave cannot have been released.
  localparam int ReadAheadBytes = (16 + 2) * 16;

  // Cycles after a tile end within which a lane may still drain the words it
  // took before it: four words (input register, skid buffer, slot) of up to 16
  // literal bits each, and the flush.
  localparam int DrainCycles = 4 * 2 * 16 + LaneFlushCycles;

  // Row words taken three cycles apart after a tile end before the next one must
  // follow three cycles later, for the same reason
  localparam int SteadyWaitWords = 4;

  // word kinds
  localparam int KindSymbol = 0;
  localparam int KindLiteral = 1;
  localparam int KindRowLoad = 2;
  localparam int KindTileEnd = 3;
  localparam int KindData = 4;

  // controls, set by the test sequence
  bit restart_request = 0;
  bit active = 0;
  bit reset_hold = 0;
  int gap_percent = 0;
  int gap_max = 1;

  // lane state
  int next_index [LaneCount];
  int offer_tile [LaneCount];
  bit offering [LaneCount];
  logic [31:0] offer_word [LaneCount];
  int gap_left [LaneCount];
  int data_left [LaneCount];
  int taken_tile [LaneCount];
  bit tile_open [LaneCount];
  real open_start_ns [LaneCount];
  int open_symbols [LaneCount];
  longint last_take_cycle = 0;
  longint words_taken = 0;

  // flow control bookkeeping of each lane
  longint lane_take_cycle [LaneCount];
  longint offer_cycle [LaneCount];
  bit offer_seen [LaneCount];
  int last_kind [LaneCount];
  int steady [LaneCount];
  longint tile_end_take [LaneCount];
  int wait_run [LaneCount];
  int literal_run [LaneCount];
  int literal_bits [LaneCount];
  longint held_cycles = 0;
  longint waiting_words = 0;
  longint steady_words = 0;

  initial begin
    sym_valid = '0;
    sym_data = '0;
    for (int lane = 0; lane < LaneCount; lane++) begin
      next_index[lane] = 0;
      offer_tile[lane] = 0;
      offering[lane] = 0;
      offer_word[lane] = '0;
      gap_left[lane] = 0;
      data_left[lane] = 0;
      taken_tile[lane] = 0;
      tile_open[lane] = 0;
      open_start_ns[lane] = 0.0;
      open_symbols[lane] = 0;
      lane_symbols[lane] = 0;
      lane_open_ns[lane] = 0.0;
    end
    forget_flow();
  end

  function automatic void forget_flow();
    for (int lane = 0; lane < LaneCount; lane++) begin
      lane_take_cycle[lane] = -1000;
      offer_cycle[lane] = -1;
      offer_seen[lane] = 0;
      last_kind[lane] = KindTileEnd;
      steady[lane] = 0;
      tile_end_take[lane] = -1000;
      wait_run[lane] = 0;
      literal_run[lane] = 0;
      literal_bits[lane] = 0;
    end
  endfunction

  // Lanes that are coding a literal of at least LongLiteralBits: their last four
  // words were such literals, which fills every place a word can wait in, and
  // the last one cannot have finished yet.
  localparam int LongLiteralBits = 8;

  function automatic int literal_lanes();
    int count = 0;
    for (int lane = 0; lane < LaneCount; lane++)
      if (literal_run[lane] >= 4 && longint'(cycle) < lane_take_cycle[lane] + 2 * literal_bits[lane])
        count++;
    return count;
  endfunction

  // The tile a lane closed last, while no word of its next tile was taken and
  // its frame was not dropped, else -1
  function automatic int closed_tile(int lane);
    int tile = taken_tile[lane] - 1;
    if (tile < 0 || tile >= MaxLaneTiles || tile_open[lane])
      return -1;
    if (tile_frame[lane][tile] >= frame_count || frame_dropped[tile_frame[lane][tile]])
      return -1;
    return tile;
  endfunction

  // A lane is known to wait after a tile end while too much of that tile is
  // still to leave for the packer to have read it all.
  function automatic bit waiting(int lane);
    int tile = closed_tile(lane);
    return tile >= 0 && tile_bytes_taken(lane, tile) < tile_size[lane][tile] - ReadAheadBytes;
  endfunction

  function automatic int word_kind(int lane, logic [31:0] word);
    if (data_left[lane] > 0)
      return KindData;
    return int'(word[31:30]);
  endfunction

  // Check the take of one word against the lane flow control rules.
  function automatic void check_flow(int lane, int kind, logic [31:0] word);
    longint interval = longint'(cycle) - lane_take_cycle[lane];
    bit continuous = offer_seen[lane] && offer_cycle[lane] == lane_take_cycle[lane] + 1;
    int tile = taken_tile[lane];
    string what = kind == KindSymbol ? "symbol" : kind == KindLiteral ? "literal" :
                  kind == KindRowLoad ? "row load" : kind == KindTileEnd ? "tile end" : "row data word";

    if (interval < 2)
      fail($sformatf("lane %0d took a %s %0d cycle after its previous word", lane, what, interval));

    if (waiting(lane)) begin
      if (kind == KindRowLoad || kind == KindData) begin
        bit settled = wait_run[lane] >= SteadyWaitWords ||
                      lane_take_cycle[lane] >= tile_end_take[lane] + DrainCycles;
        if (interval < 3)
          fail($sformatf("lane %0d took a %s %0d cycles after its previous word while it waits after a tile end",
                         lane, what, interval));
        else if (continuous && settled && last_kind[lane] != KindTileEnd && interval != 3)
          fail($sformatf("lane %0d took a %s %0d cycles after its previous word, offered all along, %s", lane,
                         what, interval, "while it waits after a tile end"));
        if (continuous && interval == 3 && last_kind[lane] != KindTileEnd)
          wait_run[lane]++;
        else
          wait_run[lane] = 0;
        waiting_words++;
      end else begin
        fail($sformatf("lane %0d took a %s of tile %0d with %0d bytes of tile %0d (frame %0d) still to leave, %s",
                       lane, what, tile, tile_size[lane][tile - 1] - tile_bytes_taken(lane, tile - 1), tile - 1,
                       tile_frame[lane][tile - 1], "so before the packer can have read it"));
      end
    end else begin
      wait_run[lane] = 0;
    end
    if (kind == KindTileEnd)
      tile_end_take[lane] = longint'(cycle);

    if ((kind == KindSymbol || kind == KindTileEnd) && last_kind[lane] == KindSymbol && continuous &&
        steady[lane] >= SteadyWords && tile < MaxLaneTiles && !tile_overflow[lane][tile]) begin
      steady_words++;
      if (interval != 2)
        fail($sformatf("lane %0d took a %s %0d cycles after a run of %0d symbols at full rate, offered all along",
                       lane, what, interval, steady[lane]));
    end
    if (kind == KindSymbol && last_kind[lane] == KindSymbol && continuous && interval == 2)
      steady[lane]++;
    else
      steady[lane] = 0;

    if (kind == KindLiteral && int'(word[19:16]) + 1 >= LongLiteralBits) begin
      literal_run[lane]++;
      literal_bits[lane] = int'(word[19:16]) + 1;
    end else begin
      literal_run[lane] = 0;
    end

    last_kind[lane] = kind;
    lane_take_cycle[lane] = longint'(cycle);
    offer_seen[lane] = 0;
  endfunction

  function automatic bit all_sent();
    for (int lane = 0; lane < LaneCount; lane++)
      if (next_index[lane] < lane_word_count[lane] || offering[lane])
        return 0;
    return 1;
  endfunction

  function automatic void show_state();
    for (int lane = 0; lane < LaneCount; lane++)
      if (lane_word_count[lane] > 0)
        $display("    lane %2d: word %0d of %0d, tile %0d of %0d, sym_valid %0b sym_ready %0b%s", lane,
                 next_index[lane], lane_word_count[lane], taken_tile[lane], lane_tile_count[lane],
                 sym_valid[lane], sym_ready[lane],
                 (offer_tile[lane] < lane_tile_count[lane] && tile_end_held[lane][offer_tile[lane]] &&
                  next_index[lane] == tile_end_index[lane][offer_tile[lane]]) ? ", tile end held" : "");
  endfunction

  // Account one taken word: tile boundaries, symbol counts and open time.
  function automatic void take(int lane, logic [31:0] word);
    check_flow(lane, word_kind(lane, word), word);
    words_taken++;
    last_take_cycle = cycle;
    if (run_first_word_ns < 0.0)
      run_first_word_ns = $realtime;
    if (data_left[lane] > 0) begin
      data_left[lane]--;
      return;
    end
    case (word[31:30])
      2'd0, 2'd1: begin
        if (!tile_open[lane]) begin
          tile_open[lane] = 1;
          open_start_ns[lane] = $realtime;
          open_symbols[lane] = 0;
        end
        open_symbols[lane] += (word[31:30] == 2'd0) ? 1 : int'(word[19:16]) + 1;
      end
      2'd2:
        data_left[lane] = 8;
      default: begin
        if (taken_tile[lane] < MaxLaneTiles) begin
          int frame = tile_frame[lane][taken_tile[lane]];
          tile_end_cycle[lane][taken_tile[lane]] = longint'(cycle);
          if (tile_end_held[lane][taken_tile[lane]])
            group_release_cycle[frame][lane_group(frame, lane)] = longint'(cycle);
        end
        if (tile_open[lane]) begin
          lane_symbols[lane] += open_symbols[lane];
          lane_open_ns[lane] += $realtime - open_start_ns[lane];
          run_symbols += open_symbols[lane];
        end
        tile_open[lane] = 0;
        taken_tile[lane]++;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    bit tile_end;
    if (restart_request) begin
      for (int lane = 0; lane < LaneCount; lane++) begin
        next_index[lane] = 0;
        offer_tile[lane] = 0;
        offering[lane] = 0;
        gap_left[lane] = 0;
        data_left[lane] = 0;
        taken_tile[lane] = 0;
        tile_open[lane] = 0;
      end
      forget_flow();
      last_take_cycle = cycle;
      restart_request = 0;
    end else begin
      for (int lane = 0; lane < LaneCount; lane++) begin
        if (sym_valid[lane] && !offer_seen[lane]) begin
          offer_seen[lane] = 1;
          offer_cycle[lane] = longint'(cycle);
        end
        if (sym_valid[lane] && sym_ready[lane]) begin
          if (!reset_hold)
            take(lane, offer_word[lane]);
          offering[lane] = 0;
          if (gap_percent > 0 && $urandom_range(99) < gap_percent)
            gap_left[lane] = 1 + $urandom_range(gap_max - 1);
        end else if (sym_valid[lane] && !reset_hold && waiting(lane) &&
                     word_kind(lane, offer_word[lane]) != KindRowLoad &&
                     word_kind(lane, offer_word[lane]) != KindData) begin
          held_cycles++;
        end
      end
      if (reset_hold)
        forget_flow();
    end

    // Offer the next word of each lane, unless a gap or a held tile end keeps it back.
    for (int lane = 0; lane < LaneCount; lane++) begin
      if (!offering[lane] && reset_hold) begin
        offering[lane] = 1;
        offer_word[lane] = FillerWord;
      end else if (!offering[lane] && active && next_index[lane] < lane_word_count[lane]) begin
        tile_end = offer_tile[lane] < lane_tile_count[lane] &&
                   next_index[lane] == tile_end_index[lane][offer_tile[lane]];
        if (gap_left[lane] > 0)
          gap_left[lane]--;
        else if (!(tile_end && tile_end_held[lane][offer_tile[lane]] && !tile_end_free(lane, offer_tile[lane]))) begin
          offering[lane] = 1;
          offer_word[lane] = lane_words[lane][next_index[lane]];
          next_index[lane]++;
          if (tile_end)
            offer_tile[lane]++;
        end
      end
      sym_valid[lane] <= offering[lane];
      sym_data[32*lane +: 32] <= offer_word[lane];
    end
  end

endmodule
