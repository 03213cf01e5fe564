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
  end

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
      last_take_cycle = cycle;
      restart_request = 0;
    end else begin
      for (int lane = 0; lane < LaneCount; lane++)
        if (sym_valid[lane] && sym_ready[lane]) begin
          if (!reset_hold)
            take(lane, offer_word[lane]);
          offering[lane] = 0;
          if (gap_percent > 0 && $urandom_range(99) < gap_percent)
            gap_left[lane] = 1 + $urandom_range(gap_max - 1);
        end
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
