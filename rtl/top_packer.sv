// OBU packer

module top_packer (
  input  logic          clk,
  input  logic          reset,

  // frame queue
  input  logic          frame_valid,
  output logic          frame_take,
  input  logic [3:0]    cfg_tiles_minus_1,
  input  logic [3:0]    cfg_groups_minus_1,
  input  logic [2:0]    cfg_tile_bits,
  input  logic          cfg_seq_hdr,
  input  logic          cfg_tu_open = 1'b0,
  input  logic [6:0]    cfg_seq_len,
  input  logic [7:0]    cfg_frm_len,
  input  logic [9:0]    cfg_tsb_pos,
  input  logic [63:0]   cfg_group_end,

  // payload buffers
  input  logic [511:0]  seq_hdr_bytes,
  input  logic [1023:0] frm_hdr_bytes,

  // status and events
  output logic          busy,
  output logic          hdr_busy,
  output logic          overflow_event,
  output logic [15:0]   overflow_lanes,
  output logic          frame_done,
  output logic          frame_dropped,
  output logic          unit_open,

  // command chains
  output logic [1:0]    cmd_valid,
  output logic [5:0]    cmd_op,
  output logic [7:0]    cmd_lane,
  output logic [17:0]   cmd_addr,
  output logic [1:0]    cmd_last,

  // response and report chains
  input  logic [1:0]    rsp_valid,
  input  logic [255:0]  rsp_data,
  input  logic [1:0]    rpt_valid,
  input  logic [7:0]    rpt_lane,
  input  logic [1:0]    rpt_overflow,
  input  logic [27:0]   rpt_size,

  // output stream
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic [4:0]    out_count,
  output logic          out_last,
  output logic          out_abort,

  // test
  input  logic          scan_en = 1'b0
);

  typedef enum logic [3:0] {
    StateIdle,
    StateTake,
    StateStart,
    StateSeqWords,
    StateFrameHead,
    StateFrameWords,
    StateWaitGroup,
    StateGroupHeader,
    StateTileSize,
    StateData,
    StateFinish,
    StateAbort,
    StateFlush,
    StateRelease,
    StateDropEnd
  } state_t;

  state_t state;

  // frame configuration
  logic [3:0]  tiles_minus_1;
  logic [3:0]  groups_minus_1;
  logic [2:0]  tile_bits;
  logic        seq_hdr;
  logic        tu_open;
  logic [6:0]  seq_len;
  logic [7:0]  frm_len;
  logic [9:0]  tsb_pos;
  logic [63:0] group_end;
  logic        several;

  // resolver
  logic          group_take;
  logic          group_ready;
  logic [47:0]   group_head_bytes;
  logic [2:0]    group_head_count;
  logic          group_wide;
  logic [3:0]    group_first;
  logic [3:0]    group_last;
  logic          group_final;
  logic          group_closing;
  logic [207:0]  lane_size_minus_1;
  logic [15:0]   lane_pending;
  logic          frame_overflow;
  logic          frame_reported;
  logic [15:0]   overflow_mask;

  // reader
  logic          lane_free;
  logic [3:0]    lane_free_index;
  logic          release_valid;
  logic [3:0]    release_lane;
  logic          word_valid;
  logic [127:0]  word_data;
  logic [4:0]    word_count;
  logic          word_tile_last;
  logic          word_group_last;
  logic          word_unit_last;
  logic          word_pop;
  logic          reads_idle;

  // output
  logic          beat_valid;
  logic [127:0]  beat_data;
  logic [4:0]    beat_count;
  logic          beat_last;
  logic          beat_abort;
  logic          beat_header_end;
  logic          beat_group_head;
  logic          beat_space;
  logic          beat_push;
  logic          out_header_end;
  logic          out_group_head;
  logic          output_empty;

  // sequencer
  logic          writing;
  logic [2:0]    word_index;
  logic [7:0]    bytes_left;
  logic          last_word;
  logic [4:0]    payload_count;
  logic [3:0]    size_ptr;
  logic [3:0]    tile_final;
  logic          frame_wide;
  logic [12:0]   size_value;
  logic [127:0]  sequence_word;
  logic [127:0]  frame_word;
  logic          patch_on;
  logic [9:0]    tsb_next;
  logic          group_closed;
  logic          group_left;

  // Latch the frame configuration on frame_take. The gates also open during
  // reset, when the copy takes whatever the queue holds. No frame is active
  // until the next frame_take loads it again.
  logic frame_cfg_clk;
  logic hdr_cfg_clk;
  logic group_end_lo_clk;
  logic group_end_hi_clk;

  clock_gate u_cg_frame_cfg (
    .clk         (clk),
    .enable      (reset | frame_take),
    .test_enable (scan_en),
    .clk_gated   (frame_cfg_clk)
  );

  always_ff @(posedge frame_cfg_clk) begin
    tiles_minus_1 <= cfg_tiles_minus_1;
    groups_minus_1 <= cfg_groups_minus_1;
    tile_bits <= cfg_tile_bits;
    seq_hdr <= cfg_seq_hdr;
    tu_open <= cfg_tu_open;
  end

  clock_gate u_cg_hdr_cfg (
    .clk         (clk),
    .enable      (reset | frame_take),
    .test_enable (scan_en),
    .clk_gated   (hdr_cfg_clk)
  );

  always_ff @(posedge hdr_cfg_clk) begin
    seq_len <= cfg_seq_len;
    frm_len <= cfg_frm_len;
    tsb_pos <= cfg_tsb_pos;
  end

  clock_gate u_cg_group_end_lo (
    .clk         (clk),
    .enable      (reset | frame_take),
    .test_enable (scan_en),
    .clk_gated   (group_end_lo_clk)
  );

  always_ff @(posedge group_end_lo_clk) begin
    group_end[31:0] <= cfg_group_end[31:0];
  end

  clock_gate u_cg_group_end_hi (
    .clk         (clk),
    .enable      (reset | frame_take),
    .test_enable (scan_en),
    .clk_gated   (group_end_hi_clk)
  );

  always_ff @(posedge group_end_hi_clk) begin
    group_end[63:32] <= cfg_group_end[63:32];
  end

  assign several = groups_minus_1 != 4'd0;

  packer_resolver u_resolver (
    .clk               (clk),
    .reset             (reset),
    .rpt_valid         (rpt_valid),
    .rpt_lane          (rpt_lane),
    .rpt_overflow      (rpt_overflow),
    .rpt_size          (rpt_size),
    .frame_start       (frame_take),
    .frame_active      (busy),
    .tiles_minus_1     (tiles_minus_1),
    .groups_minus_1    (groups_minus_1),
    .tile_bits         (tile_bits),
    .frm_len           (frm_len),
    .group_end         (group_end),
    .lane_free         (lane_free),
    .lane_free_index   (lane_free_index),
    .group_take        (group_take),
    .group_ready       (group_ready),
    .group_head_bytes  (group_head_bytes),
    .group_head_count  (group_head_count),
    .group_wide        (group_wide),
    .group_first       (group_first),
    .group_last        (group_last),
    .group_final       (group_final),
    .group_closing     (group_closing),
    .lane_size_minus_1 (lane_size_minus_1),
    .lane_pending      (lane_pending),
    .frame_overflow    (frame_overflow),
    .frame_reported    (frame_reported),
    .overflow_mask     (overflow_mask),
    .scan_en           (scan_en)
  );

  packer_reader u_reader (
    .clk               (clk),
    .reset             (reset),
    .group_start       (group_take),
    .group_first       (group_first),
    .group_last        (group_last),
    .group_final       (group_final),
    .size_ptr          (size_ptr),
    .abandon           (frame_overflow),
    .lane_size_minus_1 (lane_size_minus_1),
    .release_valid     (release_valid),
    .release_lane      (release_lane),
    .lane_free         (lane_free),
    .lane_free_index   (lane_free_index),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_lane          (cmd_lane),
    .cmd_addr          (cmd_addr),
    .cmd_last          (cmd_last),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_count        (word_count),
    .word_tile_last    (word_tile_last),
    .word_group_last   (word_group_last),
    .word_unit_last    (word_unit_last),
    .word_pop          (word_pop),
    .reads_idle        (reads_idle)
  );

  packer_output u_output (
    .clk             (clk),
    .reset           (reset),
    .beat_valid      (beat_push),
    .beat_data       (beat_data),
    .beat_count      (beat_count),
    .beat_last       (beat_last),
    .beat_abort      (beat_abort),
    .beat_header_end (beat_header_end),
    .beat_group_head (beat_group_head),
    .beat_space      (beat_space),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_count       (out_count),
    .out_last        (out_last),
    .out_abort       (out_abort),
    .out_header_end  (out_header_end),
    .out_group_head  (out_group_head),
    .empty           (output_empty)
  );

  // select payload words
  assign last_word = bytes_left <= 8'd16;
  assign payload_count = last_word ? bytes_left[4:0] : 5'd16;
  assign sequence_word = seq_hdr_bytes[128*word_index[1:0] +: 128];
  assign patch_on = tiles_minus_1 != 4'd0;
  assign tsb_next = tsb_pos + 10'd1;

  // Patch tile_size_bytes_minus_1 into the frame header. Bit positions count from the most
  // significant bit of payload byte 0, so the bit order inside each byte is reversed. The upper
  // bit of the field is always 0 because TileSizeBytes is 1 or 2.
  always_comb begin
    frame_word = frm_hdr_bytes[128*word_index +: 128];
    if (patch_on && tsb_pos[9:7] == word_index) begin
      frame_word[{tsb_pos[6:3], ~tsb_pos[2:0]}] = 1'b0;
    end
    if (patch_on && tsb_next[9:7] == word_index) begin
      frame_word[{tsb_next[6:3], ~tsb_next[2:0]}] = frame_wide;
    end
  end

  assign size_value = lane_size_minus_1[13*size_ptr +: 13];

  // states that write the frame
  assign writing = (state == StateStart) || (state == StateSeqWords) || (state == StateFrameHead)
                || (state == StateFrameWords) || (state == StateWaitGroup)
                || (state == StateGroupHeader) || (state == StateTileSize) || (state == StateData);

  // offer the next beat
  always_comb begin
    beat_valid = 1'b0;
    beat_data = '0;
    beat_count = 5'd0;
    beat_last = 1'b0;
    beat_abort = 1'b0;
    beat_header_end = 1'b0;
    beat_group_head = 1'b0;
    unique case (state)
      StateStart: begin
        beat_valid = 1'b1;
        beat_data[31:0] = {1'b0, seq_len, 8'h0a, 8'h00, 8'h12};
        beat_count = seq_hdr ? 5'd4 : 5'd2;
      end
      StateSeqWords: begin
        beat_valid = 1'b1;
        beat_data = sequence_word;
        beat_count = payload_count;
      end
      StateFrameHead: begin
        beat_valid = 1'b1;
        beat_data[23:0] = {7'd0, frm_len[7], frm_len, 8'h1a};
        beat_count = frm_len[7] ? 5'd3 : 5'd2;
      end
      StateFrameWords: begin
        beat_valid = 1'b1;
        beat_data = frame_word;
        beat_count = payload_count;
        beat_header_end = last_word;
      end
      StateWaitGroup: begin
        beat_valid = group_ready;
        beat_data[47:0] = group_head_bytes;
        beat_count = {2'd0, group_head_count};
        beat_group_head = 1'b1;
      end
      StateGroupHeader: begin
        beat_valid = 1'b1;
        beat_count = 5'd1;
      end
      StateTileSize: begin
        beat_valid = 1'b1;
        beat_data[15:0] = {3'd0, size_value};
        beat_count = frame_wide ? 5'd2 : 5'd1;
      end
      StateData: begin
        beat_valid = word_valid;
        beat_data = word_data;
        beat_count = word_count;
        // a frame that leaves its temporal unit open ends without out_last
        beat_last = word_unit_last && !tu_open;
      end
      StateAbort: begin
        beat_valid = 1'b1;
        beat_last = 1'b1;
        beat_abort = 1'b1;
      end
      default: begin
      end
    endcase
    if (writing && frame_overflow) begin
      beat_valid = 1'b0;
    end
  end

  assign beat_push = beat_valid && beat_space;
  assign group_take = beat_push && (state == StateWaitGroup);
  assign word_pop = (beat_push && (state == StateData)) || ((state == StateFlush) && word_valid);

  // release unread tiles lowest lane first
  always_comb begin
    release_lane = 4'd0;
    for (int l = 15; l >= 0; l--) begin
      if (lane_pending[l]) begin
        release_lane = 4'(l);
      end
    end
  end

  assign release_valid = (state == StateRelease) && (lane_pending != 16'd0);

  // step through the temporal unit
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= StateIdle;
      frame_take <= 1'b0;
      busy <= 1'b0;
      hdr_busy <= 1'b0;
      frame_done <= 1'b0;
      frame_dropped <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      frame_take <= 1'b0;
      frame_done <= 1'b0;
      frame_dropped <= 1'b0;
      overflow_event <= 1'b0;
      if (out_valid && out_ready && out_header_end) begin
        hdr_busy <= 1'b0;
      end
      if (writing && frame_overflow) begin
        state <= StateAbort;
      end else begin
        unique case (state)
          StateIdle: begin
            if (frame_valid) begin
              frame_take <= 1'b1;
              busy <= 1'b1;
              hdr_busy <= 1'b1;
              state <= StateTake;
            end
          end
          StateTake: begin
            // A frame that continues an open temporal unit has no temporal
            // delimiter and no sequence header. The packer's copy of the
            // frame configuration loads at the end of this cycle, so the
            // group count is read from the queue.
            if (unit_open) begin
              state <= cfg_groups_minus_1 != 4'd0 ? StateFrameHead : StateWaitGroup;
            end else begin
              state <= StateStart;
            end
          end
          StateStart: begin
            if (beat_push) begin
              if (seq_hdr) begin
                state <= StateSeqWords;
              end else if (several) begin
                state <= StateFrameHead;
              end else begin
                state <= StateWaitGroup;
              end
            end
          end
          StateSeqWords: begin
            if (beat_push && last_word) begin
              state <= several ? StateFrameHead : StateWaitGroup;
            end
          end
          StateFrameHead: begin
            if (beat_push) begin
              state <= StateFrameWords;
            end
          end
          StateFrameWords: begin
            if (beat_push && last_word) begin
              if (several) begin
                state <= StateWaitGroup;
              end else if (patch_on) begin
                state <= StateGroupHeader;
              end else begin
                state <= StateData;
              end
            end
          end
          StateWaitGroup: begin
            if (beat_push) begin
              if (!several) begin
                state <= StateFrameWords;
              end else if (group_first != group_last) begin
                state <= StateTileSize;
              end else begin
                state <= StateData;
              end
            end
          end
          StateGroupHeader: begin
            if (beat_push) begin
              state <= StateTileSize;
            end
          end
          StateTileSize: begin
            if (beat_push) begin
              state <= StateData;
            end
          end
          StateData: begin
            if (beat_push && word_group_last) begin
              state <= word_unit_last ? StateFinish : StateWaitGroup;
            end else if (beat_push && word_tile_last && size_ptr != tile_final) begin
              state <= StateTileSize;
            end
          end
          StateFinish: begin
            // the frame ends when its last beat is taken: the output register
            // holds it and the skid register is empty
            if (out_valid && out_ready && beat_space) begin
              frame_done <= 1'b1;
              busy <= 1'b0;
              hdr_busy <= 1'b0;
              state <= StateIdle;
            end
          end
          StateAbort: begin
            if (beat_push) begin
              state <= StateFlush;
            end
          end
          StateFlush: begin
            if (reads_idle && frame_reported) begin
              overflow_event <= 1'b1;
              state <= StateRelease;
            end
          end
          StateRelease: begin
            if (lane_pending == 16'd0) begin
              state <= StateDropEnd;
            end
          end
          StateDropEnd: begin
            if (output_empty) begin
              frame_dropped <= 1'b1;
              busy <= 1'b0;
              hdr_busy <= 1'b0;
              state <= StateIdle;
            end
          end
          default: begin
            state <= StateIdle;
          end
        endcase
      end
    end
  end

  // The temporal unit stays open after a frame written in full with tu_open.
  // A frame without it, a dropped frame and a reset close the unit.
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_open <= 1'b0;
    end else if (frame_done) begin
      unit_open <= tu_open;
    end else if (frame_dropped) begin
      unit_open <= 1'b0;
    end
  end

  // track payload words and tile sizes
  always_ff @(posedge clk) begin
    if (beat_push) begin
      unique case (state)
        StateStart: begin
          word_index <= 3'd0;
          bytes_left <= {1'b0, seq_len};
        end
        StateFrameHead: begin
          word_index <= 3'd0;
          bytes_left <= frm_len;
        end
        StateWaitGroup: begin
          word_index <= 3'd0;
          bytes_left <= frm_len;
        end
        StateSeqWords, StateFrameWords: begin
          word_index <= word_index + 3'd1;
          bytes_left <= bytes_left - 8'd16;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (frame_take) begin
      frame_wide <= cfg_groups_minus_1 != 4'd0;
    end else if (group_take) begin
      frame_wide <= group_wide;
    end
    if (group_take) begin
      size_ptr <= group_first;
      tile_final <= group_last;
    end else if (beat_push && (state == StateTileSize)) begin
      size_ptr <= size_ptr + 4'd1;
    end
    if (state == StateFlush) begin
      overflow_lanes <= overflow_mask;
    end
  end

`ifndef SYNTHESIS
  // Checks start only once reset has been seen, because a random start
  // leaves the state undefined until then.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // Each group's first byte leaves within 12 cycles of its last size report, measured while the
  // packer waits for that group with nothing of the frame left to write ahead of it. A cycle with
  // out_ready low, a dropped frame or a core reset, which discards the group, lifts the bound.
  assign group_closed = group_closing && (state == StateWaitGroup) && !frame_overflow;
  assign group_left = (out_valid && out_ready && out_group_head) || !out_ready || frame_overflow || reset;

  group_latency : assert property (@(posedge clk) disable iff (reset || !checks_armed)
      $past($past(group_closed, 6), 6)
      |-> group_left || $past(group_left, 1) || $past(group_left, 2) || $past(group_left, 3)
          || $past(group_left, 4) || $past(group_left, 5)
          || $past(group_left || $past(group_left, 1) || $past(group_left, 2) || $past(group_left, 3)
                   || $past(group_left, 4) || $past(group_left, 5) || $past(group_left, 6), 6));
`endif

endmodule
