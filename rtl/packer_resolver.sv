// Tile length resolver

module packer_resolver (
  input  logic          clk,
  input  logic          reset,

  // size reports
  input  logic [1:0]    rpt_valid,
  input  logic [7:0]    rpt_lane,
  input  logic [1:0]    rpt_overflow,
  input  logic [27:0]   rpt_size,

  // frame configuration, latched at frame_start
  input  logic          frame_start,
  input  logic          frame_active,
  input  logic [3:0]    tiles_minus_1,
  input  logic [3:0]    groups_minus_1,
  input  logic [2:0]    tile_bits,
  input  logic [7:0]    frm_len,
  input  logic [63:0]   group_end,

  // tiles read or released
  input  logic          lane_free,
  input  logic [3:0]    lane_free_index,

  // head group
  input  logic          group_take,
  output logic          group_ready,
  output logic [47:0]   group_head_bytes,
  output logic [2:0]    group_head_count,
  output logic          group_wide,
  output logic [3:0]    group_first,
  output logic [3:0]    group_last,
  output logic          group_final,
  output logic          group_closing,

  // lane table
  output logic [207:0]  lane_size_minus_1,
  output logic [15:0]   lane_pending,

  // frame state
  output logic          frame_overflow,
  output logic          frame_reported,
  output logic [15:0]   overflow_mask,

  // test
  input  logic          scan_en
);

  // lane table
  logic [15:0] reported;
  logic [15:0] finished;
  logic [15:0] overflowed;
  logic [15:0][12:0] size_minus_1;
  logic [15:0] arriving;
  logic [15:0] freed;
  logic [15:0] wide_size;
  logic [15:0] frame_mask;

  // head group
  logic [3:0]  head_index;
  logic        head_valid;
  logic [3:0]  head_first;
  logic [3:0]  head_last;
  logic [15:0] head_mask;
  logic [8:0]  head_const_narrow;
  logic [8:0]  head_const_wide;
  logic [15:0] head_tg_bits;
  logic [1:0]  head_tg_count;
  logic        head_final;
  logic        several;

  logic [3:0]  previous_index;
  logic [3:0]  next_first;
  logic [3:0]  next_last;
  logic [4:0]  next_tiles;
  logic [15:0] next_mask;
  logic [8:0]  one_group_base;
  logic [8:0]  several_const;
  logic [15:0] tile_field_mask;
  logic [15:0] next_tg_bits;
  logic        head_complete;

  // size pipeline
  logic        sum_valid;
  logic [14:0] sum_part [4];
  logic        sum_wide;
  logic        size_valid;
  logic [17:0] obu_size;
  logic        size_wide;
  logic [1:0]  leb_count;
  logic [23:0] leb_bytes;
  logic [47:0] head_bytes;

  // decode arriving reports
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      arriving[l] = (rpt_valid[0] && rpt_lane[3:0] == 4'(l)) || (rpt_valid[1] && rpt_lane[7:4] == 4'(l));
    end
  end

  // track reported and finished lanes
  assign freed = lane_free ? (16'd1 << lane_free_index) : 16'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reported <= '0;
      finished <= '0;
    end else begin
      reported <= (reported & ~freed) | arriving;
      finished <= (frame_start ? 16'd0 : finished) | freed;
    end
  end

  // store sizes minus one, row 1 ahead of row 0
  for (genvar l = 0; l < 16; l++) begin : g_size
    logic size_clk;

    clock_gate u_cg_size (
      .clk         (clk),
      .enable      (reset | arriving[l]),
      .test_enable (scan_en),
      .clk_gated   (size_clk)
    );

    always_ff @(posedge size_clk) begin
      for (int r = 0; r < 2; r++) begin
        if (rpt_valid[r] && rpt_lane[4*r +: 4] == 4'(l)) begin
          size_minus_1[l] <= 13'(rpt_size[14*r +: 14] - 14'd1);
          overflowed[l] <= rpt_overflow[r];
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      lane_size_minus_1[13*l +: 13] = size_minus_1[l];
      wide_size[l] = |size_minus_1[l][12:8];
      frame_mask[l] = 4'(l) <= tiles_minus_1;
    end
  end

  // A lane that has finished its tile of this frame can report its next tile early. That report
  // stays in the table, outside the frame, until the next frame clears the finished bits.
  assign lane_pending = frame_mask & reported & ~finished;
  assign overflow_mask = lane_pending & overflowed;

  // summarize the frame
  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      frame_overflow <= 1'b0;
      frame_reported <= 1'b0;
    end else begin
      frame_overflow <= |overflow_mask;
      frame_reported <= &(~frame_mask | reported | finished);
    end
  end

  // step the head group
  always_ff @(posedge clk) begin
    if (reset) begin
      head_index <= 4'd0;
      head_valid <= 1'b0;
    end else if (frame_start) begin
      head_index <= 4'd0;
      head_valid <= 1'b0;
    end else if (group_take) begin
      head_index <= head_index + 4'd1;
      head_valid <= 1'b0;
    end else begin
      head_valid <= frame_active;
    end
  end

  // describe the head group
  assign several = groups_minus_1 != 4'd0;
  assign next_last = group_end[4*head_index +: 4];
  assign previous_index = head_index - 4'd1;
  assign next_first = (head_index == 4'd0) ? 4'd0 : group_end[4*previous_index +: 4] + 4'd1;
  assign next_tiles = {1'b0, next_last} - {1'b0, next_first} + 5'd1;
  assign one_group_base = {1'b0, frm_len} + {8'd0, tiles_minus_1 != 4'd0} + {4'd0, tiles_minus_1} + 9'd1;
  assign several_const = ((tile_bits == 3'd4) ? 9'd2 : 9'd1) + 9'(3 * next_tiles) - 9'd2;
  assign tile_field_mask = (16'd1 << tile_bits) - 16'd1;
  assign next_tg_bits = 16'h8000
                      | (({12'd0, next_first} & tile_field_mask) << (4'd15 - {1'b0, tile_bits}))
                      | (({12'd0, next_last} & tile_field_mask) << (4'd15 - {tile_bits, 1'b0}));

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      next_mask[l] = (4'(l) >= next_first) && (4'(l) <= next_last);
    end
  end

  always_ff @(posedge clk) begin
    head_first <= next_first;
    head_last <= next_last;
    head_mask <= next_mask;
    head_final <= head_index == groups_minus_1;
    head_tg_bits <= next_tg_bits;
    if (several) begin
      head_const_narrow <= several_const;
      head_const_wide <= several_const;
      head_tg_count <= (tile_bits == 3'd4) ? 2'd2 : 2'd1;
    end else begin
      head_const_narrow <= one_group_base + {5'd0, tiles_minus_1};
      head_const_wide <= one_group_base + {4'd0, tiles_minus_1, 1'b0};
      head_tg_count <= 2'd0;
    end
  end

  assign head_complete = &(~head_mask | reported);
  assign group_closing = head_valid && !head_complete && (&(~head_mask | reported | arriving));

  // sum the head group in quarters
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      sum_part[q] <= (head_mask[4*q] ? 15'(size_minus_1[4*q]) : 15'd0)
                   + (head_mask[4*q+1] ? 15'(size_minus_1[4*q+1]) : 15'd0)
                   + (head_mask[4*q+2] ? 15'(size_minus_1[4*q+2]) : 15'd0)
                   + (head_mask[4*q+3] ? 15'(size_minus_1[4*q+3]) : 15'd0);
    end
    sum_wide <= several || |(head_mask & wide_size);
  end

  // add the group's fixed bytes
  always_ff @(posedge clk) begin
    obu_size <= 18'(sum_part[0]) + 18'(sum_part[1]) + 18'(sum_part[2]) + 18'(sum_part[3])
              + 18'(sum_wide ? head_const_wide : head_const_narrow);
    size_wide <= sum_wide;
  end

  // encode the size as LEB128
  always_comb begin
    if (obu_size[17:7] == 11'd0) begin
      leb_count = 2'd1;
      leb_bytes = {16'd0, 1'b0, obu_size[6:0]};
    end else if (obu_size[17:14] == 4'd0) begin
      leb_count = 2'd2;
      leb_bytes = {8'd0, 1'b0, obu_size[13:7], 1'b1, obu_size[6:0]};
    end else begin
      leb_count = 2'd3;
      leb_bytes = {4'd0, obu_size[17:14], 1'b1, obu_size[13:7], 1'b1, obu_size[6:0]};
    end
  end

  always_comb begin
    head_bytes = '0;
    head_bytes[7:0] = several ? 8'h22 : 8'h32;
    unique case (leb_count)
      2'd1: head_bytes[31:8] = {head_tg_bits[7:0], head_tg_bits[15:8], leb_bytes[7:0]};
      2'd2: head_bytes[39:8] = {head_tg_bits[7:0], head_tg_bits[15:8], leb_bytes[15:0]};
      default: head_bytes[47:8] = {head_tg_bits[7:0], head_tg_bits[15:8], leb_bytes};
    endcase
  end

  always_ff @(posedge clk) begin
    group_head_bytes <= head_bytes;
    group_head_count <= 3'd1 + {1'b0, leb_count} + {1'b0, head_tg_count};
    group_wide <= size_wide;
  end

  // qualify the pipeline
  always_ff @(posedge clk) begin
    if (reset || frame_start || group_take) begin
      sum_valid <= 1'b0;
      size_valid <= 1'b0;
      group_ready <= 1'b0;
    end else begin
      sum_valid <= head_valid && head_complete;
      size_valid <= sum_valid;
      group_ready <= size_valid;
    end
  end

  assign group_first = head_first;
  assign group_last = head_last;
  assign group_final = head_final;

endmodule
