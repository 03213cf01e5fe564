// Tile lane

module tile_lane
  import luzon_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [31:0]  in_data,
  output logic         rpt_valid,
  output logic [13:0]  rpt_size,
  output logic         rpt_overflow,
  input  logic         rpt_taken,
  input  logic         rd_valid,
  input  logic         rd_release,
  input  logic [8:0]   rd_addr,
  input  logic         rd_last,
  output logic         rd_data_valid,
  output logic [127:0] rd_data,
  input  logic         bist_mode,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail,
  input  logic         scan_en = 1'b0,
  input  logic         test_mode = 1'b0
);

  // command register
  logic        command_valid;
  logic [31:0] command;
  logic [3:0]  data_left;
  logic [7:0]  load_context;
  logic [3:0]  literal_done;
  logic        buffer_busy;
  logic        discard;

  // command decode
  logic        is_data;
  logic        is_symbol;
  logic        is_literal;
  logic        is_row_load;
  logic        is_tile_end;
  logic [3:0]  symbol_last;
  logic [3:0]  symbol_value;
  logic [3:0]  literal_top;
  logic [3:0]  literal_index;
  logic        literal_end;

  // issue
  logic        product_emits;
  logic        output_emits;
  logic [1:0]  in_flight;
  logic        credit_ok;
  logic        slot_ok;
  logic        issue_symbol;
  logic        issue_literal;
  logic        issue_tile_end;
  logic        take_data;
  logic        inject;
  logic [2:0]  data_index;
  logic        consume;

  // fetch stage
  logic        fetch_valid;
  logic        fetch_symbol;
  logic        fetch_literal;
  logic        fetch_tile_end;
  logic        fetch_adapt;
  logic [7:0]  fetch_context;
  logic [3:0]  fetch_value;
  logic [3:0]  fetch_last;
  logic        forward;
  logic [255:0] row_in;
  logic [255:0] row;

  // stage 1
  logic        product_valid;
  logic        product_code;
  logic        product_tile_end;
  logic        product_write;
  logic        product_adapt;
  logic [7:0]  product_context;
  logic [3:0]  product_value;
  logic [3:0]  product_last;
  logic [255:0] adapted_row;
  logic [255:0] new_row;

  // stage 2
  logic        output_valid;
  logic        output_code;
  logic        output_tile_end;
  logic        output_write;
  logic [7:0]  output_context;
  logic        output_active;
  logic        cdf_write;

  // coder output
  logic [1:0]  emit_count;
  logic [8:0]  emit_first;
  logic [7:0]  emit_second;
  logic [13:0] byte_count;
  logic        overflow;
  logic        overflow_hit;

  // carry resolver and packer
  logic [3:0]  queue_level;
  logic        chunk_valid;
  logic [7:0]  chunk_head_byte;
  logic [7:0]  chunk_fill_byte;
  logic [13:0] chunk_count;
  logic        chunk_final;
  logic         tile_write;
  logic [8:0]   tile_write_address;
  logic [127:0] tile_write_data;
  logic         packer_done;

  // CDF bank and tile buffer ports
  logic         cdf_enable;
  logic [7:0]   cdf_address;
  logic [127:0] cdf_low_data;
  logic [127:0] cdf_high_data;
  logic         tile_low_enable;
  logic         tile_high_enable;
  logic [7:0]   tile_address;
  logic [127:0] tile_low_data;
  logic [127:0] tile_high_data;

  // tile reads
  logic         read_valid;
  logic         read_release;
  logic [8:0]   read_address;
  logic         read_last;
  logic         tile_read;
  logic         read_high;
  logic         tile_release;

  // gated clocks
  logic         command_clk;
  logic         load_context_clk;
  logic         fetch_clk;
  logic         product_clk;
  logic         output_clk;
  logic         read_clk;
  logic         compare_clk;
  logic [3:0]   bist_busy;
  logic         take_in;

  // decode the command register
  assign is_data = (data_left != 4'd0);
  assign is_symbol = !is_data && command[31:30] == LinkSymbol;
  assign is_literal = !is_data && command[31:30] == LinkLiteral;
  assign is_row_load = !is_data && command[31:30] == LinkRowLoad;
  assign is_tile_end = !is_data && command[31:30] == LinkTileEnd;

  assign symbol_last = (command[15:12] == 4'd0) ? 4'd1 : command[15:12];
  assign symbol_value = (command[11:8] > symbol_last) ? symbol_last : command[11:8];

  assign literal_top = command[19:16];
  assign literal_index = literal_top - literal_done;
  assign literal_end = (literal_done == literal_top);

  // Every operation in flight may still push two values, and so may the new one.
  assign product_emits = product_valid && (product_code || product_tile_end);
  assign output_emits = output_valid && (output_code || output_tile_end);
  assign in_flight = {1'b0, fetch_valid} + {1'b0, product_emits} + {1'b0, output_emits};
  assign credit_ok = ({1'b0, queue_level} + {2'd0, in_flight, 1'b0}) <= 5'd6;

  // one coded operation every two cycles
  assign slot_ok = command_valid && !discard && !overflow_hit && !buffer_busy && credit_ok && !fetch_valid;

  // a symbol also needs the bank's port, which the write of stage 2 may hold
  assign issue_symbol = slot_ok && is_symbol && !cdf_write;
  assign issue_literal = slot_ok && is_literal;
  assign issue_tile_end = command_valid && !discard && !overflow_hit && !buffer_busy && credit_ok
                          && is_tile_end;

  // row data goes into the row register, which no fetch loads then, because a header
  // always comes between an issued operation and its data
  assign take_data = command_valid && !discard && !overflow_hit && is_data;
  assign inject = take_data && (data_left == 4'd1);
  assign data_index = 3'(4'd8 - data_left);

  always_comb begin
    consume = 1'b0;
    if (command_valid && !overflow_hit) begin
      if (discard) begin
        consume = 1'b1;
      end else if (is_data) begin
        consume = take_data;
      end else if (is_row_load) begin
        consume = 1'b1;
      end else if (is_symbol) begin
        consume = issue_symbol;
      end else if (is_literal) begin
        consume = issue_literal && literal_end;
      end else begin
        consume = issue_tile_end;
      end
    end
  end

  assign in_ready = !reset && !bist_mode && (!command_valid || consume);
  assign take_in = in_valid && in_ready;

  // command register
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else if (take_in) begin
      command_valid <= 1'b1;
    end else if (consume) begin
      command_valid <= 1'b0;
    end
  end

  clock_gate u_cg_command (
    .clk         (clk),
    .enable      (reset | take_in),
    .test_enable (scan_en),
    .clk_gated   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= in_data;
  end

  // literal bits, most significant first
  always_ff @(posedge clk) begin
    if (reset || consume) begin
      literal_done <= 4'd0;
    end else if (issue_literal) begin
      literal_done <= literal_done + 4'd1;
    end
  end

  // row load data words, also counted while discarding
  always_ff @(posedge clk) begin
    if (reset) begin
      data_left <= 4'd0;
    end else if (consume && is_row_load) begin
      data_left <= 4'd8;
    end else if (consume && is_data) begin
      data_left <= data_left - 4'd1;
    end
  end

  clock_gate u_cg_load_context (
    .clk         (clk),
    .enable      (reset | (consume && is_row_load)),
    .test_enable (scan_en),
    .clk_gated   (load_context_clk)
  );

  always_ff @(posedge load_context_clk) begin
    load_context <= command[7:0];
  end

  // tile state: the buffer is held from the tile end until the packer reads or releases it
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_busy <= 1'b0;
    end else if (issue_tile_end || overflow_hit) begin
      buffer_busy <= 1'b1;
    end else if (tile_release) begin
      buffer_busy <= 1'b0;
    end
  end

  // after an overflow, drop words up to the tile end unless it was already taken
  always_ff @(posedge clk) begin
    if (reset) begin
      discard <= 1'b0;
    end else if (overflow_hit) begin
      discard <= !buffer_busy;
    end else if (consume && discard && is_tile_end) begin
      discard <= 1'b0;
    end
  end

  // fetch stage
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_symbol || issue_literal || issue_tile_end;
    end
  end

  clock_gate u_cg_fetch (
    .clk         (clk),
    .enable      (reset | issue_symbol | issue_literal | issue_tile_end),
    .test_enable (scan_en),
    .clk_gated   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_symbol <= is_symbol;
    fetch_literal <= is_literal;
    fetch_tile_end <= is_tile_end;
    fetch_adapt <= is_symbol && command[16];
    fetch_context <= command[7:0];
    fetch_value <= is_literal ? {3'd0, command[{1'b0, literal_index}]} : symbol_value;
    fetch_last <= is_literal ? 4'd1 : symbol_last;
  end

  // take the row of the previous slot when its write-back comes after this read
  assign forward = output_valid && output_write && (output_context == fetch_context);
  assign row_in = forward ? new_row : {cdf_high_data, cdf_low_data};

  // one gate for each word of the row, opened by a fetch or by that word's data
  for (genvar w = 0; w < 8; w++) begin : g_row_word
    logic row_clk;

    clock_gate u_cg_row (
      .clk         (clk),
      .enable      (reset | (fetch_valid && fetch_symbol) | (take_data && data_index == 3'(w))),
      .test_enable (scan_en),
      .clk_gated   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (fetch_valid && fetch_symbol) begin
        row[32*w +: 32] <= row_in[32*w +: 32];
      end else begin
        row[32*w +: 32] <= command;
      end
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= (fetch_valid || inject) && !overflow_hit;
    end
  end

  // a row load enters stage 1 as an operation whose new row is the loaded row
  clock_gate u_cg_product (
    .clk         (clk),
    .enable      (reset | fetch_valid | inject),
    .test_enable (scan_en),
    .clk_gated   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (fetch_valid) begin
      product_code <= fetch_symbol || fetch_literal;
      product_tile_end <= fetch_tile_end;
      product_write <= fetch_adapt;
      product_adapt <= fetch_adapt;
      product_context <= fetch_context;
      product_value <= fetch_value;
      product_last <= fetch_last;
    end else begin
      product_code <= 1'b0;
      product_tile_end <= 1'b0;
      product_write <= 1'b1;
      product_adapt <= 1'b0;
      product_context <= load_context;
    end
  end

  lane_adapt u_adapt (
    .enable  (product_adapt),
    .symbol  (product_value),
    .last    (product_last),
    .row     (row),
    .new_row (adapted_row)
  );

  for (genvar w = 0; w < 8; w++) begin : g_new_row_word
    logic new_row_clk;

    clock_gate u_cg_new_row (
      .clk         (clk),
      .enable      (reset | (product_valid && product_write)),
      .test_enable (scan_en),
      .clk_gated   (new_row_clk)
    );

    always_ff @(posedge new_row_clk) begin
      new_row[32*w +: 32] <= adapted_row[32*w +: 32];
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= product_valid && !overflow_hit;
    end
  end

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (reset | product_valid),
    .test_enable (scan_en),
    .clk_gated   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_code <= product_code;
    output_tile_end <= product_tile_end;
    output_write <= product_write;
    output_context <= product_context;
  end

  assign output_active = output_valid && !overflow_hit;
  assign cdf_write = output_valid && output_write;

  lane_coder u_coder (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .fetch_load    (fetch_valid && !fetch_tile_end),
    .fetch_literal (fetch_literal),
    .fetch_symbol  (fetch_value),
    .fetch_last    (fetch_last),
    .fetch_row     (row_in),
    .product_load  (product_valid && (product_code || product_tile_end)),
    .product_flush (product_tile_end),
    .code          (output_active && output_code),
    .flush         (output_active && output_tile_end),
    .clear         (overflow_hit),
    .emit_count    (emit_count),
    .emit_first    (emit_first),
    .emit_second   (emit_second)
  );

  // tile size and overflow at byte 8,193
  assign overflow = (emit_count != 2'd0 && byte_count == 14'(TileBytesMax))
                    || (emit_count == 2'd2 && byte_count == 14'(TileBytesMax - 1));

  always_ff @(posedge clk) begin
    if (reset || tile_release) begin
      byte_count <= 14'd0;
    end else begin
      byte_count <= byte_count + {12'd0, emit_count};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_hit <= 1'b0;
    end else begin
      overflow_hit <= overflow;
    end
  end

  lane_carry u_carry (
    .clk             (clk),
    .reset           (reset),
    .clear           (overflow_hit),
    .push_count      (emit_count),
    .push_first      (emit_first),
    .push_second     (emit_second),
    .push_last       (output_tile_end),
    .level           (queue_level),
    .chunk_valid     (chunk_valid),
    .chunk_head_byte (chunk_head_byte),
    .chunk_fill_byte (chunk_fill_byte),
    .chunk_count     (chunk_count),
    .chunk_final     (chunk_final)
  );

  lane_packer u_packer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clear           (overflow_hit),
    .chunk_valid     (chunk_valid),
    .chunk_head_byte (chunk_head_byte),
    .chunk_fill_byte (chunk_fill_byte),
    .chunk_count     (chunk_count),
    .chunk_final     (chunk_final),
    .write_valid     (tile_write),
    .write_address   (tile_write_address),
    .write_data      (tile_write_data),
    .done            (packer_done)
  );

  // BIST compare registers of the four wrappers. The gate opens in every test
  // mode, so that scan capture reaches them, and until a compare or clear that
  // is still under way has ended.
  clock_gate u_cg_compare (
    .clk         (clk),
    .enable      (reset | test_mode | bist_mode | bist_clear | (|bist_busy)),
    .test_enable (scan_en),
    .clk_gated   (compare_clk)
  );

  // CDF bank: read in the first cycle of a slot, written in the second
  assign cdf_enable = issue_symbol || cdf_write;
  assign cdf_address = cdf_write ? output_context : command[7:0];

  sram_256x128 u_cdf_lo (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable      (cdf_enable),
    .write       (cdf_write),
    .addr        (cdf_address),
    .wdata       (new_row[127:0]),
    .rdata       (cdf_low_data),
    .compare_clk (compare_clk),
    .bist_mode   (bist_mode),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_busy   (bist_busy[0]),
    .bist_fail   (bist_fail[0])
  );

  sram_256x128 u_cdf_hi (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable      (cdf_enable),
    .write       (cdf_write),
    .addr        (cdf_address),
    .wdata       (new_row[255:128]),
    .rdata       (cdf_high_data),
    .compare_clk (compare_clk),
    .bist_mode   (bist_mode),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_busy   (bist_busy[1]),
    .bist_fail   (bist_fail[1])
  );

  // register read commands
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
    end
  end

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (reset | rd_valid),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_release <= rd_release;
    read_address <= rd_addr;
    read_last <= rd_last;
  end

  assign tile_read = read_valid && !read_release;
  assign tile_release = read_valid && (read_release || read_last);

  // tile buffer: reads only come after the report, so they never meet a write
  assign tile_address = tile_read ? read_address[7:0] : tile_write_address[7:0];
  assign tile_low_enable = tile_read ? !read_address[8] : tile_write && !tile_write_address[8];
  assign tile_high_enable = tile_read ? read_address[8] : tile_write && tile_write_address[8];

  sram_256x128 u_tile_lo (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable      (tile_low_enable),
    .write       (tile_write),
    .addr        (tile_address),
    .wdata       (tile_write_data),
    .rdata       (tile_low_data),
    .compare_clk (compare_clk),
    .bist_mode   (bist_mode),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_busy   (bist_busy[2]),
    .bist_fail   (bist_fail[2])
  );

  sram_256x128 u_tile_hi (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable      (tile_high_enable),
    .write       (tile_write),
    .addr        (tile_address),
    .wdata       (tile_write_data),
    .rdata       (tile_high_data),
    .compare_clk (compare_clk),
    .bist_mode   (bist_mode),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_busy   (bist_busy[3]),
    .bist_fail   (bist_fail[3])
  );

  // read data leaves from the macro, two cycles after the command
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= tile_read;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_read) begin
      read_high <= read_address[8];
    end
  end

  assign rd_data = read_high ? tile_high_data : tile_low_data;

  // size report, raised once the last word is in the buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_valid <= 1'b0;
      rpt_overflow <= 1'b0;
    end else if (packer_done || overflow_hit) begin
      rpt_valid <= 1'b1;
      rpt_overflow <= overflow_hit;
    end else if (rpt_taken) begin
      rpt_valid <= 1'b0;
    end
  end

  assign rpt_size = byte_count;

`ifndef SYNTHESIS
  // Checks start only once reset has been seen, because a random start
  // leaves the state undefined until then.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // internal invariants
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(issue_symbol && cdf_write));
      assert (!(tile_read && tile_write));
      assert (!((packer_done || overflow_hit) && rpt_valid));
      assert (!(overflow_hit && cdf_write));
      assert (!(take_data && fetch_valid));
    end
  end
`endif

endmodule
