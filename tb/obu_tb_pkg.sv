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

  // Read tests/cases/NAME and derive everything the drivers and checkers use.
  function automatic void load_case(string name);
    string folder = {"tests/cases/", name, "/"};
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
        end else if (expect_values[index][8]) begin
          unit_start[unit] = start;
          unit_length[unit] = index - start + 1;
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
    if (cycle < out_last_cycle + 16)
      return 0;
    for (int other = first; other < lane; other++)
      for (int k = 0; k < lane_tile_count[other]; k++)
        if (tile_frame[other][k] == frame && (tile_end_cycle[other][k] < 0 || cycle < tile_end_cycle[other][k] + 64))
          return 0;
    return 1;
  endfunction

endpackage
