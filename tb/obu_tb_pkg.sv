// Luzon-OBU testbench case data
`timescale 1ns/1ps

package obu_tb_pkg;

  // sizes
  localparam int LaneCount = 16;
  localparam int MaxLinkLines = 262144;
  localparam int MaxLaneWords = 65536;
  localparam int MaxLaneTiles = 64;
  localparam int MaxFrames = 64;
  localparam int FrameWords = 53;
  localparam int MaxExpect = 262144;
  localparam int TileBytesMax = 8192;
  localparam logic [31:0] IdValue = 32'h4c4f_4231;

  // register map
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegError = 12'h00c;
  localparam logic [11:0] RegFrameCfg = 12'h010;
  localparam logic [11:0] RegHdrCfg = 12'h014;
  localparam logic [11:0] RegGroupEndLo = 12'h018;
  localparam logic [11:0] RegGroupEndHi = 12'h01c;
  localparam logic [11:0] RegBistFailLo = 12'h020;
  localparam logic [11:0] RegBistFailHi = 12'h024;
  localparam logic [11:0] RegFrameCount = 12'h028;
  localparam logic [11:0] RegSeqHdr = 12'h100;
  localparam logic [11:0] RegFrmHdr = 12'h200;

  // Bound on a group's port latency in core cycles, from the tile end word of its
  // last tile being taken to the first byte of its OBU leaving. The lane takes 16:
  // input register, skid buffer, three slot stages, flush, two flush bytes, the
  // carry resolver's pending byte, last word write, SRAM write and report flop (12),
  // the two-cycle slot of the symbol before the tile end (2) and the release of a
  // run of 0xFF bytes held at the flush (2). The report path takes 9: two cycles in
  // each of the four partitions of a row and the top's register stage. The packer
  // takes 12.
  localparam int LaneFlushCycles = 16;
  localparam int ReportPathCycles = 9;
  localparam int PackerCycles = 12;
  localparam int GroupLatencyBound = LaneFlushCycles + ReportPathCycles + PackerCycles;

  // run state
  int unsigned error_count = 0;
  longint unsigned cycle = 0;
  bit verbose = 0;

  // case files
  string case_name = "";
  logic [31:0] meta [0:4];
  logic [35:0] link_lines [0:MaxLinkLines-1];
  logic [31:0] frame_words [0:MaxFrames*FrameWords-1];
  logic [11:0] expect_values [0:MaxExpect-1];
  int link_count = 0;
  int frame_count = 0;
  int expect_count = 0;
  longint symbol_total = 0;

  // words of each lane
  logic [31:0] lane_words [LaneCount][0:MaxLaneWords-1];
  int lane_word_count [LaneCount];

  // tiles of each lane, in order
  int lane_tile_count [LaneCount];
  int tile_frame [LaneCount][MaxLaneTiles];
  int tile_end_index [LaneCount][MaxLaneTiles];
  int tile_symbols [LaneCount][MaxLaneTiles];
  int tile_size [LaneCount][MaxLaneTiles];
  bit tile_overflow [LaneCount][MaxLaneTiles];
  bit tile_end_held [LaneCount][MaxLaneTiles];
  longint tile_end_cycle [LaneCount][MaxLaneTiles];

  // frames
  logic [31:0] frame_cfg [MaxFrames];
  logic [31:0] frame_hdr_cfg [MaxFrames];
  logic [63:0] frame_group_end [MaxFrames];
  bit frame_dropped [MaxFrames];
  logic [15:0] frame_overflow_lanes [MaxFrames];

  // expected temporal units, one for each frame
  int unit_start [MaxFrames];
  int unit_length [MaxFrames];
  int unit_groups [MaxFrames];
  int group_offset [MaxFrames][16];
  int group_last_lane [MaxFrames][16];
  longint group_release_cycle [MaxFrames][16];
  int lane_tile [MaxFrames][LaneCount];
  int tile_data_start [MaxFrames][LaneCount];
  bit group_latency_done [MaxFrames][16];
  bit latency_armed = 0;
  int latency_checked = 0;
  int latency_worst = 0;

  // output progress, kept by the stream receiver
  int out_unit = 0;
  int out_unit_bytes = 0;
  longint out_last_cycle = 0;
  int frames_written = 0;
  int frames_dropped = 0;
  int frames_queued = 0;
  logic [15:0] pending_overflow_lanes = 0;

  // link statistics, kept by the link driver
  longint lane_symbols [LaneCount];
  real lane_open_ns [LaneCount];
  real run_first_word_ns = -1.0;
  real run_last_beat_ns = 0.0;
  longint run_symbols = 0;

  // size model state
  logic [15:0] model_rows [LaneCount][256][16];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %t: %s", $realtime, message);
    if (error_count == 40)
      $display("ERROR %t: further errors not shown", $realtime);
  endfunction

  function automatic void note(string message);
    $display("%t  %s", $realtime, message);
  endfunction

  function automatic int frame_tiles(int frame);
    return int'(frame_cfg[frame][3:0]) + 1;
  endfunction

  function automatic int frame_groups(int frame);
    return int'(frame_cfg[frame][7:4]) + 1;
  endfunction

  function automatic int group_end(int frame, int group);
    return int'(frame_group_end[frame][4*group +: 4]);
  endfunction

  function automatic int lane_group(int frame, int lane);
    for (int group = 0; group < frame_groups(frame); group++)
      if (lane <= group_end(frame, group))
        return group;
    return frame_groups(frame) - 1;
  endfunction

  function automatic int floor_log2(int value);
    int result = 0;
    while (value > 1) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  // Size model: the tile size depends only on the range and the bit count, so the
  // low value and the byte values are not kept.
  function automatic int code_size(ref int unsigned range, ref int count,
                                   input int fl, input int fh, input int symbols,
                                   input int value);
    int unsigned r = range;
    int unsigned u;
    int unsigned v;
    int shift;
    int bits;
    int bytes = 0;
    int last = symbols - 1;
    v = (((r >> 8) * (fh >> 6)) >> 1) + 4 * (last - value);
    if (value > 0) begin
      u = (((r >> 8) * (fl >> 6)) >> 1) + 4 * (last - value + 1);
      r = u - v;
    end else begin
      r = r - v;
    end
    if (r == 0) begin
      fail($sformatf("case %s: a symbol leaves a range of 0", case_name));
      r = 1;
    end
    shift = 15 - floor_log2(int'(r));
    range = r << shift;
    bits = count + shift;
    if (bits >= 0) begin
      bytes = (bits >= 8) ? 2 : 1;
      bits = bits - 8 * bytes;
    end
    count = bits;
    return bytes;
  endfunction

  function automatic void adapt_row(int lane, int row, int symbols, int value);
    int rate;
    int unsigned entry;
    int adapt_count = int'(model_rows[lane][row][15]);
    rate = 3 + (adapt_count > 15) + (adapt_count > 31) + ((floor_log2(symbols) < 2) ? floor_log2(symbols) : 2);
    for (int i = 0; i < symbols - 1; i++) begin
      entry = model_rows[lane][row][i];
      if (i < value)
        entry = entry + ((32768 - entry) >> rate);
      else
        entry = entry - (entry >> rate);
      model_rows[lane][row][i] = entry[15:0];
    end
    if (adapt_count < 32)
      model_rows[lane][row][15] = 16'(adapt_count + 1);
  endfunction

  // Walk one lane's words: split them into tiles, count symbols and model each
  // tile's size. Words after an overflow up to the tile end are skipped, row
  // loads included, as the lane discards them.
  function automatic void parse_lane(int lane);
    int tile = 0;
    int index = 0;
    int frame = 0;
    int unsigned range = 32'h8000;
    int count = -9;
    int size = 0;
    int symbols = 0;
    bit overflow = 0;
    bit open = 0;
    logic [31:0] word;
    while (index < lane_word_count[lane]) begin
      word = lane_words[lane][index];
      open = word[31:30] != 2'd3;
      if (word[31:30] == 2'd2) begin
        if (index + 8 >= lane_word_count[lane])
          fail($sformatf("case %s: lane %0d row load at word %0d lacks its data", case_name, lane, index));
        if (!overflow)
          for (int k = 0; k < 8; k++) begin
            model_rows[lane][word[7:0]][2*k] = lane_words[lane][index+1+k][15:0];
            model_rows[lane][word[7:0]][2*k+1] = lane_words[lane][index+1+k][31:16];
          end
        index += 9;
        continue;
      end
      if (word[31:30] == 2'd3) begin
        if (!overflow) begin
          for (int bits = count + 10; bits > 0; bits -= 8)
            size++;
          if (size > TileBytesMax)
            overflow = 1;
        end
        if (tile >= MaxLaneTiles) begin
          fail($sformatf("case %s: lane %0d has more than %0d tiles", case_name, lane, MaxLaneTiles));
          return;
        end
        while (frame < frame_count && frame_tiles(frame) <= lane)
          frame++;
        if (frame >= frame_count)
          fail($sformatf("case %s: lane %0d tile %0d has no frame", case_name, lane, tile));
        tile_frame[lane][tile] = frame;
        tile_end_index[lane][tile] = index;
        tile_symbols[lane][tile] = symbols;
        tile_size[lane][tile] = size;
        tile_overflow[lane][tile] = overflow;
        tile++;
        frame++;
        range = 32'h8000;
        count = -9;
        size = 0;
        symbols = 0;
        overflow = 0;
        index++;
        continue;
      end
      if (!overflow) begin
        if (word[31:30] == 2'd0) begin
          int row = int'(word[7:0]);
          int alphabet = (word[15:12] == 4'd0) ? 2 : int'(word[15:12]) + 1;
          int value = (int'(word[11:8]) >= alphabet) ? alphabet - 1 : int'(word[11:8]);
          int fl = (value == 0) ? 32768 : int'(model_rows[lane][row][value-1]);
          int fh = (value == alphabet - 1) ? 0 : int'(model_rows[lane][row][value]);
          size += code_size(range, count, fl, fh, alphabet, value);
          if (word[16])
            adapt_row(lane, row, alphabet, value);
          symbols++;
        end else begin
          int bit_count = int'(word[19:16]) + 1;
          for (int b = bit_count - 1; b >= 0; b--) begin
            int value = int'(word[b]);
            size += code_size(range, count, (value == 0) ? 32768 : 16384, (value == 1) ? 0 : 16384, 2, value);
          end
          symbols += bit_count;
        end
        if (size > TileBytesMax)
          overflow = 1;
      end
      index++;
    end
    if (open)
      fail($sformatf("case %s: lane %0d does not end with a tile end", case_name, lane));
    lane_tile_count[lane] = tile;
  endfunction

  function automatic int read_leb128(int start, ref int position);
    int value = 0;
    int shift = 0;
    logic [7:0] data;
    do begin
      data = expect_values[start + position][7:0];
      value = value | (int'(data[6:0]) << shift);
      shift += 7;
      position++;
    end while (data[7] && shift < 35);
    return value;
  endfunction

  // Find where each tile's data starts in a group OBU whose payload runs from
  // position to finish. TileSizeBytes of a one-group frame is read back from the
  // frame header bits at tsb_pos.
  function automatic void parse_group(int frame, int group, bit frame_obu, int position, int finish);
    int start = unit_start[frame];
    int tiles = frame_tiles(frame);
    int first = (group == 0) ? 0 : group_end(frame, group - 1) + 1;
    int last = frame_obu ? tiles - 1 : group_end(frame, group);
    int size_bytes = 2;
    if (frame_obu) begin
      int tsb = int'(frame_hdr_cfg[frame][25:16]);
      int header = start + position;
      position += int'(frame_hdr_cfg[frame][15:8]);
      if (tiles > 1) begin
        size_bytes = 1 + 2 * int'(expect_values[header + tsb / 8][7 - tsb % 8]) +
                     int'(expect_values[header + (tsb + 1) / 8][7 - (tsb + 1) % 8]);
        position++;
      end
    end else begin
      position += (frame_cfg[frame][10:8] == 3'd4) ? 2 : 1;
    end
    for (int lane = first; lane <= last; lane++) begin
      int size = 0;
      int tile = lane_tile[frame][lane];
      if (lane < last) begin
        for (int b = 0; b < size_bytes; b++)
          size |= int'(expect_values[start + position + b][7:0]) << (8 * b);
        size++;
        position += size_bytes;
      end else begin
        size = finish - position;
      end
      tile_data_start[frame][lane] = position;
      if (tile < 0 || size != tile_size[lane][tile])
        fail($sformatf("case %s: frame %0d lane %0d: %0d tile bytes in expect.hex, the size model gives %0d",
                       case_name, frame, lane, size, (tile < 0) ? -1 : tile_size[lane][tile]));
      position += size;
    end
    if (position != finish)
      fail($sformatf("case %s: frame %0d group %0d: tiles end at byte %0d of the unit, the OBU at %0d",
                     case_name, frame, group, position, finish));
  endfunction

  // Find where each tile group OBU and each tile's data starts in an expected unit.
  function automatic void parse_unit(int frame);
    int position = 0;
    int start = unit_start[frame];
    int groups = 0;
    while (position < unit_length[frame]) begin
      int obu_start = position;
      int obu_type = int'(expect_values[start + position][6:3]);
      int size;
      position++;
      size = read_leb128(start, position);
      if (obu_type == 6 || obu_type == 4) begin
        if (groups < 16) begin
          group_offset[frame][groups] = obu_start;
          if (position + size <= unit_length[frame])
            parse_group(frame, groups, obu_type == 6, position, position + size);
        end
        groups++;
      end
      position += size;
    end
    if (position != unit_length[frame])
      fail($sformatf("case %s: frame %0d: expected OBUs run past the unit", case_name, frame));
    unit_groups[frame] = groups;
    if (groups != frame_groups(frame))
      fail($sformatf("case %s: frame %0d: %0d group OBUs expected, configuration has %0d",
                     case_name, frame, groups, frame_groups(frame)));
  endfunction

  // Range coder of the specification, for the bench's own tile
  longint coder_low;
  int coder_rng;
  int coder_cnt;
  int coder_values [$];
  logic [7:0] coder_bytes [$];

  function automatic void coder_start();
    coder_low = 0;
    coder_rng = 32'h8000;
    coder_cnt = -9;
    coder_values.delete();
  endfunction

  function automatic void coder_interval(input int fl, input int fh, input int last, input int value,
                                         output int increment, output int width);
    int v = (((coder_rng >> 8) * (fh >> 6)) >> 1) + 4 * (last - value);
    int u = (((coder_rng >> 8) * (fl >> 6)) >> 1) + 4 * (last - value + 1);
    increment = (value > 0) ? coder_rng - u : 0;
    width = (value > 0) ? u - v : coder_rng - v;
  endfunction

  function automatic void coder_code(int fl, int fh, int last, int value);
    int increment;
    int width;
    longint low;
    int shift;
    int bits;
    coder_interval(fl, fh, last, value, increment, width);
    low = coder_low + longint'(increment);
    shift = 15 - floor_log2(width);
    bits = coder_cnt + shift;
    if (bits >= 0) begin
      int c = coder_cnt + 16;
      if (bits >= 8) begin
        coder_values.push_back(int'(low >> c));
        low = low & ((longint'(1) << c) - 1);
        c -= 8;
      end
      coder_values.push_back(int'(low >> c));
      low = low & ((longint'(1) << c) - 1);
      bits = c + shift - 24;
    end
    coder_low = low << shift;
    coder_rng = width << shift;
    coder_cnt = bits;
  endfunction

  function automatic void coder_bit(int value);
    coder_code(value ? 16384 : 32768, value ? 0 : 16384, 1, value);
  endfunction

  function automatic void coder_flush();
    longint mask = 64'h3fff;
    longint e = ((coder_low + mask) & ~mask) | (mask + 1);
    int bits = coder_cnt + 10;
    int c = coder_cnt + 16;
    while (bits > 0) begin
      coder_values.push_back(int'(e >> c));
      e = e & ((longint'(1) << c) - 1);
      bits -= 8;
      c -= 8;
    end
  endfunction

  // Add each value's carry into the bytes before it.
  function automatic void coder_resolve();
    int carry = 0;
    coder_bytes.delete();
    for (int index = coder_values.size() - 1; index >= 0; index--) begin
      int total = coder_values[index] + carry;
      coder_bytes.push_front(total[7:0]);
      carry = total >> 8;
    end
  endfunction

  // The last chunk that the carry resolver hands to the packer is the last byte
  // that is not 0xFF and the run of 0xFF bytes behind it. It spills when it
  // crosses a 16-byte word of the tile buffer. A carry only moves towards the
  // start, so the last bytes follow from the last values alone.
  function automatic bit last_chunk_spills();
    int size = coder_values.size();
    int run = 0;
    int carry = 0;
    logic [7:0] tail [17];
    for (int k = 0; k < 17 && k < size; k++) begin
      int total = coder_values[size - 1 - k] + carry;
      tail[k] = total[7:0];
      carry = total >> 8;
    end
    while (run < 16 && run < size - 1 && tail[run] == 8'hff)
      run++;
    return run >= 1 && run <= 15 && (size - 1 - run) % 16 + run + 1 > 16;
  endfunction

  // Tile of the bench's own for lane 1, put in place of that lane's tile in the
  // smoke case. Each episode ends a steered run of 0xFF bytes with a smaller
  // byte, and the carry resolver then drains the run for several cycles while
  // it holds every new value. Symbols of a flat row take 13 bits each, and the
  // value queue fills until only the issue credit keeps it from overflowing.
  // The tail is chosen so that the last chunk crosses into a further word of
  // the tile buffer, which the packer must write after the flush.
  localparam string BurstCase = "drain_burst";
  localparam string BurstBase = "smoke";
  localparam int BurstLane = 1;
  localparam int BurstEpisodes = 5;
  localparam int BurstRunBytes = 160;
  localparam int BurstSymbols = 12;
  localparam int TailTries = 400000;
  localparam logic [7:0] FlatContext = 8'ha5;
  localparam logic [7:0] TailContext = 8'h5a;
  localparam int TailRow [7] = '{30000, 26000, 21000, 15000, 9000, 4000, 1000};

  logic [31:0] burst_words [$];

  function automatic int next_random(int value);
    return (value * 1103515245 + 12345) & 32'h7fff_ffff;
  endfunction

  function automatic logic [31:0] symbol_word(logic [7:0] row_context, int value, int size);
    return {2'b00, 13'h0, 1'b0, 4'(size - 1), 4'(value), row_context};
  endfunction

  function automatic void push_row(logic [7:0] row_context, int row [7], int fill);
    burst_words.push_back({2'b10, 22'h0, row_context});
    for (int k = 0; k < 8; k++) begin
      int low_entry = (2 * k < 7) ? row[2 * k] : fill;
      int high_entry = (2 * k + 1 < 7) ? row[2 * k + 1] : (2 * k + 1 == 15) ? 0 : fill;
      burst_words.push_back({16'(high_entry), 16'(low_entry)});
    end
  endfunction

  // Code the burst tile into coder_bytes and its link words into burst_words.
  function automatic bit build_burst_tile();
    int bits [$];
    int delta;
    int start;
    int random = 1;
    int saved_rng;
    longint saved_low;
    int saved_cnt;
    int saved_size;
    int flat [7] = '{16384, 16384, 16384, 16384, 16384, 16384, 16384};
    burst_words.delete();
    coder_start();

    // load both rows
    push_row(FlatContext, flat, 16384);
    push_row(TailContext, TailRow, 0);

    // Repeat the run and the burst at other run lengths, because only the
    // first issue after the queue fills can overflow it. Runs below about 160
    // bytes end their drain before the queue is full.
    for (int episode = 0; episode < BurstEpisodes; episode++) begin
      int run_bytes = BurstRunBytes + 9 * episode;
      bits.delete();

      // steer low towards the next multiple of 2**15 with literal bits
      delta = 32'h8000 - int'(coder_low & 64'h7fff);
      while (delta >= coder_rng) begin
        bits.push_back(0);
        coder_bit(0);
        delta = 32'h8000 - int'(coder_low & 64'h7fff);
      end
      start = coder_values.size();
      forever begin
        int increment [2];
        int width [2];
        int pick = -1;
        coder_interval(32768, 16384, 1, 0, increment[0], width[0]);
        coder_interval(16384, 0, 1, 1, increment[1], width[1]);
        if (coder_values.size() - start >= run_bytes + 2) begin
          for (int value = 1; value >= 0; value--)
            if (increment[value] + width[value] <= delta)
              pick = value;
          if (pick >= 0) begin
            bits.push_back(pick);
            coder_bit(pick);
            break;
          end
        end
        for (int value = 1; value >= 0; value--)
          if (increment[value] < delta && delta < increment[value] + width[value])
            pick = value;
        if (pick < 0) begin
          fail($sformatf("case %s: the steered run met an interval edge", BurstCase));
          return 0;
        end
        bits.push_back(pick);
        coder_bit(pick);
        delta = (delta - increment[pick]) << (15 - floor_log2(width[pick]));
      end

      // pack the bits into literals of up to 16 bits, first bit highest
      for (int first = 0; first < bits.size(); first += 16) begin
        int count = (bits.size() - first < 16) ? bits.size() - first : 16;
        logic [15:0] value = '0;
        for (int k = 0; k < count; k++)
          value[count - 1 - k] = 1'(bits[first + k]);
        burst_words.push_back({2'b01, 10'h0, 4'(count - 1), value});
      end

      // 13-bit symbols: every entry equal leaves a range of 4
      for (int k = 0; k < BurstSymbols; k++) begin
        int value;
        random = next_random(random);
        value = 1 + (random >> 16) % 14;
        burst_words.push_back(symbol_word(FlatContext, value, 16));
        coder_code(16384, 16384, 15, value);
      end
    end

    // try tails until the last chunk spills
    saved_low = coder_low;
    saved_rng = coder_rng;
    saved_cnt = coder_cnt;
    saved_size = coder_values.size();
    for (int seed = 1; seed <= TailTries; seed++) begin
      int count = 12 + seed % 128;
      coder_low = saved_low;
      coder_rng = saved_rng;
      coder_cnt = saved_cnt;
      while (coder_values.size() > saved_size)
        void'(coder_values.pop_back());
      random = seed;
      for (int k = 0; k < count; k++) begin
        int value;
        random = next_random(random);
        value = (random >> 16) % 8;
        coder_code((value == 0) ? 32768 : TailRow[value - 1], (value == 7) ? 0 : TailRow[value], 7, value);
      end
      coder_flush();
      if (last_chunk_spills()) begin
        coder_resolve();
        random = seed;
        for (int k = 0; k < count; k++) begin
          random = next_random(random);
          burst_words.push_back(symbol_word(TailContext, (random >> 16) % 8, 8));
        end
        burst_words.push_back({2'b11, 30'h0});
        note($sformatf("case %s: %0d words, %0d bytes, tail seed %0d", BurstCase, burst_words.size(),
                       coder_bytes.size(), seed));
        return 1;
      end
    end
    fail($sformatf("case %s: no tail in %0d tries ends with a chunk that spills", BurstCase, TailTries));
    return 0;
  endfunction

  // Put the burst tile on its lane and rebuild the expected unit around it. The
  // base case is one frame of two tiles in one group, written as one frame OBU
  // that ends the unit.
  function automatic void derive_burst_case();
    logic [7:0] unit [$];
    logic [7:0] payload [$];
    int position = 0;
    int obu_start = -1;
    int payload_start = 0;
    int size;
    int frm_len = int'(frame_hdr_cfg[0][15:8]);
    int tsb = int'(frame_hdr_cfg[0][25:16]);
    int size_bytes;
    int first_size = 0;
    int new_bytes;
    if (frame_count != 1 || frame_tiles(0) != 2 || frame_groups(0) != 1) begin
      fail($sformatf("case %s: base case %s is not one frame of two tiles in one group", BurstCase, BurstBase));
      return;
    end
    if (!build_burst_tile())
      return;
    link_count += burst_words.size() - lane_word_count[BurstLane];
    lane_word_count[BurstLane] = burst_words.size();
    foreach (burst_words[index])
      lane_words[BurstLane][index] = burst_words[index];

    // find the frame OBU
    for (int index = 0; index < expect_count; index++)
      unit.push_back(expect_values[index][7:0]);
    while (position < unit.size() && obu_start < 0) begin
      int start = position;
      int type_code = int'(unit[position][6:3]);
      position++;
      size = read_leb128(0, position);
      if (type_code == 6) begin
        obu_start = start;
        payload_start = position;
      end
      position += size;
    end
    if (obu_start < 0 || position != unit.size()) begin
      fail($sformatf("case %s: the unit of %s does not end with a frame OBU", BurstCase, BurstBase));
      return;
    end

    // header, tile group header and first tile as before
    size_bytes = 1 + 2 * int'(unit[payload_start + tsb / 8][7 - tsb % 8]) +
                 int'(unit[payload_start + (tsb + 1) / 8][7 - (tsb + 1) % 8]);
    position = payload_start + frm_len + 1;
    for (int b = 0; b < size_bytes; b++)
      first_size |= int'(unit[position + b]) << (8 * b);
    first_size++;
    position += size_bytes;

    // TileSizeBytes counts the last tile too
    new_bytes = coder_bytes.size();
    size_bytes = (first_size <= 256 && new_bytes <= 256) ? 1 : 2;
    for (int index = payload_start; index < payload_start + frm_len + 1; index++)
      payload.push_back(unit[index]);
    for (int k = 0; k < 2; k++) begin
      int place = tsb + k;
      logic [7:0] data = payload[place / 8];
      data[7 - place % 8] = (k == 0) ? 1'b0 : 1'(size_bytes - 1);
      payload[place / 8] = data;
    end
    for (int b = 0; b < size_bytes; b++)
      payload.push_back(8'((first_size - 1) >> (8 * b)));
    for (int index = position; index < position + first_size; index++)
      payload.push_back(unit[index]);
    foreach (coder_bytes[index])
      payload.push_back(coder_bytes[index]);

    // unit up to the OBU header, the new size, the payload
    expect_count = 0;
    for (int index = 0; index <= obu_start; index++)
      expect_values[expect_count++] = {4'h0, unit[index]};
    size = payload.size();
    do begin
      expect_values[expect_count++] = {4'h0, (size > 127) ? 1'b1 : 1'b0, 7'(size)};
      size = size >> 7;
    end while (size > 0);
    foreach (payload[index])
      expect_values[expect_count++] = {4'h0, payload[index]};
    expect_values[expect_count - 1][8] = 1'b1;
  endfunction

  // Read tests/cases/NAME and derive everything the drivers and checkers use.
  function automatic void load_case(string name);
    string folder = {"tests/cases/", (name == BurstCase) ? BurstBase : name, "/"};
    int unit = 0;
    int lane;
    case_name = name;
    for (int i = 0; i < 5; i++)
      meta[i] = 'x;
    $readmemh({folder, "meta.hex"}, meta);
    if ($isunknown(meta[0]) || $isunknown(meta[1]) || $isunknown(meta[2])) begin
      fail($sformatf("case %s: %smeta.hex missing or short", name, folder));
      link_count = 0;
      frame_count = 0;
      expect_count = 0;
      return;
    end
    link_count = int'(meta[0]);
    frame_count = int'(meta[1]);
    expect_count = int'(meta[2]);
    symbol_total = longint'(meta[3]);
    if (link_count > MaxLinkLines || frame_count > MaxFrames || expect_count > MaxExpect || frame_count < 1) begin
      fail($sformatf("case %s: sizes %0d/%0d/%0d outside the bench's arrays", name, link_count, frame_count, expect_count));
      link_count = 0;
      frame_count = 0;
      expect_count = 0;
      return;
    end
    if (link_count > 0)
      $readmemh({folder, "links.hex"}, link_lines, 0, link_count - 1);
    $readmemh({folder, "frames.hex"}, frame_words, 0, frame_count * FrameWords - 1);
    $readmemh({folder, "expect.hex"}, expect_values, 0, expect_count - 1);

    // frames
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_cfg[frame] = frame_words[frame*FrameWords + 0];
      frame_hdr_cfg[frame] = frame_words[frame*FrameWords + 1];
      frame_group_end[frame] = {frame_words[frame*FrameWords + 3], frame_words[frame*FrameWords + 2]};
      frame_dropped[frame] = frame_words[frame*FrameWords + 4][0];
      frame_overflow_lanes[frame] = '0;
      for (int lane = 0; lane < LaneCount; lane++) begin
        lane_tile[frame][lane] = -1;
        tile_data_start[frame][lane] = -1;
      end
      for (int group = 0; group < 16; group++) begin
        group_offset[frame][group] = -1;
        group_last_lane[frame][group] = -1;
        group_release_cycle[frame][group] = -1;
        group_latency_done[frame][group] = 0;
      end
      if ($isunknown(frame_cfg[frame]) || $isunknown(frame_hdr_cfg[frame]))
        fail($sformatf("case %s: frames.hex short at frame %0d", name, frame));
    end

    // lanes
    for (lane = 0; lane < LaneCount; lane++)
      lane_word_count[lane] = 0;
    for (int line = 0; line < link_count; line++) begin
      if ($isunknown(link_lines[line])) begin
        fail($sformatf("case %s: links.hex line %0d unreadable", name, line));
        break;
      end
      lane = int'(link_lines[line][35:32]);
      if (lane_word_count[lane] >= MaxLaneWords) begin
        fail($sformatf("case %s: lane %0d has more than %0d words", name, lane, MaxLaneWords));
        break;
      end
      lane_words[lane][lane_word_count[lane]] = link_lines[line][31:0];
      lane_word_count[lane]++;
    end
    if (name == BurstCase)
      derive_burst_case();
    for (lane = 0; lane < LaneCount; lane++) begin
      for (int tile = 0; tile < MaxLaneTiles; tile++) begin
        tile_end_held[lane][tile] = 0;
        tile_end_cycle[lane][tile] = -1;
      end
      parse_lane(lane);
      for (int tile = 0; tile < lane_tile_count[lane]; tile++) begin
        if (tile_overflow[lane][tile])
          frame_overflow_lanes[tile_frame[lane][tile]][lane] = 1'b1;
        if (tile_frame[lane][tile] < frame_count)
          lane_tile[tile_frame[lane][tile]][lane] = tile;
      end
    end

    if (name == BurstCase) begin
      symbol_total = 0;
      for (lane = 0; lane < LaneCount; lane++)
        for (int tile = 0; tile < lane_tile_count[lane]; tile++)
          symbol_total += tile_symbols[lane][tile];
    end

    // Check the frame list against the lanes: every frame's lanes close one tile.
    for (int frame = 0; frame < frame_count; frame++) begin
      int closing = 0;
      for (lane = 0; lane < LaneCount; lane++)
        for (int tile = 0; tile < lane_tile_count[lane]; tile++)
          if (tile_frame[lane][tile] == frame)
            closing++;
      if (closing != frame_tiles(frame))
        fail($sformatf("case %s: frame %0d has %0d tiles on the links, configuration has %0d",
                       name, frame, closing, frame_tiles(frame)));
      if (frame_dropped[frame] != (frame_overflow_lanes[frame] != 0))
        fail($sformatf("case %s: frame %0d drop flag %0d, but the size model finds overflow lanes %04h",
                       name, frame, frame_dropped[frame], frame_overflow_lanes[frame]));
    end

    // expected units
    begin
      int start = 0;
      for (int index = 0; index < expect_count && unit < frame_count; index++) begin
        if (expect_values[index] == 12'h400) begin
          unit_start[unit] = start;
          unit_length[unit] = 0;
          if (!frame_dropped[unit])
            fail($sformatf("case %s: frame %0d is a dropped unit in expect.hex but not in frames.hex", name, unit));
          unit++;
          start = index + 1;
        end else if (expect_values[index][9]) begin
          unit_start[unit] = start;
          unit_length[unit] = index - start + 1;
          if (!frame_cfg[unit][17] || frame_dropped[unit])
            fail($sformatf("case %s: frame %0d leaves its unit open in expect.hex but has no tu_open", name, unit));
          else
            parse_unit(unit);
          unit++;
          start = index + 1;
        end else if (expect_values[index][8]) begin
          unit_start[unit] = start;
          unit_length[unit] = index - start + 1;
          if (frame_cfg[unit][17])
            fail($sformatf("case %s: frame %0d has tu_open but ends its unit in expect.hex", name, unit));
          if (frame_dropped[unit])
            fail($sformatf("case %s: frame %0d is dropped in frames.hex but has bytes in expect.hex", name, unit));
          else
            parse_unit(unit);
          unit++;
          start = index + 1;
        end
      end
      if (unit != frame_count || start != expect_count)
        fail($sformatf("case %s: expect.hex holds %0d whole units for %0d frames", name, unit, frame_count));
    end

    // group ends for the latency check
    for (int frame = 0; frame < frame_count; frame++)
      for (int group = 0; group < frame_groups(frame); group++)
        group_last_lane[frame][group] = group_end(frame, group);

    note($sformatf("case %s: %0d link words, %0d frames, %0d expected bytes, %0d symbols",
                   name, link_count, frame_count, expect_count, symbol_total));
  endfunction

  // Bytes of a lane's tile taken at the output so far
  function automatic int tile_bytes_taken(int lane, int tile);
    int frame = tile_frame[lane][tile];
    int start;
    if (frame < out_unit)
      return tile_size[lane][tile];
    if (frame > out_unit)
      return 0;
    start = tile_data_start[frame][lane];
    if (start < 0 || out_unit_bytes <= start)
      return 0;
    return (out_unit_bytes - start < tile_size[lane][tile]) ? out_unit_bytes - start : tile_size[lane][tile];
  endfunction

  // Hold the tile end of each group's last lane, so that it closes last and the
  // output is idle when it does.
  function automatic void hold_group_ends();
    for (int lane = 0; lane < LaneCount; lane++)
      for (int tile = 0; tile < lane_tile_count[lane]; tile++) begin
        int frame = tile_frame[lane][tile];
        tile_end_held[lane][tile] = !frame_dropped[frame] &&
                                    group_last_lane[frame][lane_group(frame, lane)] == lane;
      end
  endfunction

  // A held tile end leaves once the other tiles of its group closed 64 cycles ago,
  // every earlier byte of the unit has been taken, and the output has been idle
  // for 16 cycles.
  function automatic bit tile_end_free(int lane, int tile);
    int frame = tile_frame[lane][tile];
    int group = lane_group(frame, lane);
    int first = (group == 0) ? 0 : group_end(frame, group - 1) + 1;
    if (out_unit != frame || out_unit_bytes != group_offset[frame][group])
      return 0;

    // A frame that continues a unit has no delimiter ahead of its first group,
    // so its own go is waited for as well.
    if (frame >= frames_queued)
      return 0;
    if (cycle < out_last_cycle + 16)
      return 0;
    for (int other = first; other < lane; other++)
      for (int k = 0; k < lane_tile_count[other]; k++)
        if (tile_frame[other][k] == frame && (tile_end_cycle[other][k] < 0 || cycle < tile_end_cycle[other][k] + 64))
          return 0;
    return 1;
  endfunction

endpackage
