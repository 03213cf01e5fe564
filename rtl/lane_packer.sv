// Tile byte packer

module lane_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clear,
  // bytes from the carry resolver
  input  logic         chunk_valid,
  input  logic [7:0]   chunk_head_byte,
  input  logic [7:0]   chunk_fill_byte,
  input  logic [13:0]  chunk_count,
  input  logic         chunk_final,
  // tile buffer writes
  output logic         write_valid,
  output logic [8:0]   write_address,
  output logic [127:0] write_data,
  output logic         done
);

  localparam int GapDepth = 4;

  // word register and fill position
  logic [3:0]   fill;
  logic [8:0]   word_address;
  logic [127:0] word;
  logic         flush_due;
  logic         final_wait;
  logic [13:0]  fill_end;
  logic [9:0]   words_ahead;
  logic         crosses;
  logic         last_write;
  logic         word_write;
  logic [127:0] placed_word;
  logic [127:0] next_word;
  logic [15:0]  current;

  // runs of whole fill words, written while the port is free
  logic [8:0]   gap_address [GapDepth];
  logic [8:0]   gap_left [GapDepth];
  logic         gap_zero [GapDepth];
  logic [2:0]   gap_depth;
  logic [1:0]   gap_top;
  logic         gap_push;
  logic         gap_write;
  logic         gap_pop;
  logic         gaps_end;

  assign fill_end = {10'd0, fill} + chunk_count;
  assign words_ahead = fill_end[13:4];
  assign crosses = chunk_valid && (words_ahead != 10'd0);

  // place the head and the fill bytes that land in the current word, at or above the fill position
  assign current = 16'hffff << fill;

  for (genvar i = 0; i < 16; i++) begin : g_byte
    logic [3:0] offset;
    logic       covered;
    logic [7:0] value;

    assign offset = 4'(i) - fill;
    assign covered = chunk_valid && current[i] && ({10'd0, offset} < chunk_count);
    assign value = (offset == 4'd0) ? chunk_head_byte : chunk_fill_byte;
    assign placed_word[8*i+7:8*i] = covered ? value : word[8*i+7:8*i];
  end

  // a chunk that passes the word's end leaves only fill bytes in the word it ends in
  assign next_word = crosses ? {16{chunk_fill_byte}} : placed_word;

  // the word register, in four gated slices
  for (genvar slice = 0; slice < 4; slice++) begin : g_word_slice
    logic word_clk;

    clock_gate u_cg_word (
      .clk         (clk),
      .enable      (reset | chunk_valid),
      .test_enable (scan_en),
      .clk_gated   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word[32*slice +: 32] <= next_word[32*slice +: 32];
    end
  end

  // write a full word, the tile's last word, or a flush; a last chunk that ends inside a later word writes twice
  assign word_write = crosses || (chunk_valid && chunk_final) || flush_due;
  assign last_write = (chunk_valid && chunk_final && !(crosses && fill_end[3:0] != 4'd0)) || flush_due;

  // whole words between the current word and the word the chunk ends in
  assign gap_push = chunk_valid && (words_ahead > 10'd1);
  assign gap_top = 2'(gap_depth - 3'd1);
  assign gap_write = !word_write && (gap_depth != 3'd0);
  assign gap_pop = gap_write && (gap_left[gap_top] == 9'd1);
  assign gaps_end = gap_pop && (gap_depth == 3'd1);

  assign write_valid = word_write || gap_write;
  assign write_address = gap_write ? gap_address[gap_top] : word_address;
  assign write_data = gap_write ? {16{gap_zero[gap_top] ? 8'h00 : 8'hff}} : placed_word;

  // the tile is done once its last word and every fill word are written
  assign done = (last_write && (gap_depth == 3'd0) && !gap_push) || (final_wait && gaps_end);

  always_ff @(posedge clk) begin
    if (reset | clear | done) begin
      fill <= 4'd0;
      word_address <= 9'd0;
      flush_due <= 1'b0;
      final_wait <= 1'b0;
    end else begin
      if (chunk_valid) begin
        fill <= fill_end[3:0];
        word_address <= word_address + words_ahead[8:0];
      end
      flush_due <= chunk_valid && chunk_final && crosses && (fill_end[3:0] != 4'd0);
      if (last_write) begin
        final_wait <= 1'b1;
      end
    end
  end

  // gap stack: the newest gap is written first, which bounds the depth
  always_ff @(posedge clk) begin
    if (reset | clear | done) begin
      gap_depth <= 3'd0;
    end else if (gap_push) begin
      gap_depth <= gap_depth + 3'd1;
    end else if (gap_pop) begin
      gap_depth <= gap_depth - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (gap_push) begin
      gap_address[gap_depth[1:0]] <= word_address + 9'd1;
      gap_left[gap_depth[1:0]] <= 9'(words_ahead - 10'd1);
      gap_zero[gap_depth[1:0]] <= (chunk_fill_byte == 8'h00);
    end else if (gap_write) begin
      gap_address[gap_top] <= gap_address[gap_top] + 9'd1;
      gap_left[gap_top] <= gap_left[gap_top] - 9'd1;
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

  // the gap stack never overflows, and no chunk meets a flush
  always @(posedge clk) begin
    if (checks_armed && !reset && !clear) begin
      assert (!(gap_push && gap_depth == 3'(GapDepth)));
      assert (!(chunk_valid && (flush_due || final_wait)));
    end
  end
`endif

endmodule
