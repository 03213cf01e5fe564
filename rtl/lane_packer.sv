// Tile byte packer

module lane_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clear,
  // bytes from the carry resolver
  input  logic         chunk_valid,
  input  logic         chunk_head,
  input  logic [7:0]   chunk_head_byte,
  input  logic [7:0]   chunk_fill_byte,
  input  logic [4:0]   chunk_count,
  input  logic         chunk_final,
  // tile buffer writes
  output logic         write_valid,
  output logic [8:0]   write_address,
  output logic [127:0] write_data,
  output logic         done
);

  logic [3:0]   fill;
  logic [127:0] word;
  logic         flush_due;
  logic [4:0]   fill_end;
  logic         complete;
  logic         spill;
  logic [127:0] next_word;
  logic [15:0]  current;

  assign fill_end = {1'b0, fill} + chunk_count;
  assign complete = chunk_valid && fill_end[4];
  assign spill = complete && (fill_end[3:0] != 4'd0);

  // lanes at or above the fill position belong to the word being filled
  assign current = 16'hffff << fill;

  // place the chunk at the fill position, wrapping into the next word
  for (genvar i = 0; i < 16; i++) begin : g_byte
    logic [3:0] offset;
    logic       covered;
    logic [7:0] value;

    assign offset = 4'(i) - fill;
    assign covered = chunk_valid && ({1'b0, offset} < chunk_count);
    assign value = (chunk_head && offset == 4'd0) ? chunk_head_byte : chunk_fill_byte;
    assign next_word[8*i+7:8*i] = covered ? value : word[8*i+7:8*i];
    assign write_data[8*i+7:8*i] = (covered && current[i]) ? value : word[8*i+7:8*i];
  end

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

  // write a full word, or the tile's last word; a last chunk that spills writes twice
  assign write_valid = complete || (chunk_valid && chunk_final) || flush_due;
  assign done = (chunk_valid && chunk_final && !spill) || flush_due;

  always_ff @(posedge clk) begin
    if (reset | clear | done) begin
      fill <= 4'd0;
      write_address <= 9'd0;
      flush_due <= 1'b0;
    end else begin
      if (chunk_valid) begin
        fill <= fill_end[3:0];
      end
      if (write_valid) begin
        write_address <= write_address + 9'd1;
      end
      flush_due <= chunk_valid && chunk_final && spill;
    end
  end

endmodule
