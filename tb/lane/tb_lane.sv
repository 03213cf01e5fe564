// Tile lane unit testbench

`timescale 1ns / 1ps

module tb;

  localparam int MaxWords = 1 << 18;
  localparam int MaxExpect = 1 << 18;
  localparam logic [19:0] ExpectEnd = 20'hfffff;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         in_valid;
  logic         in_ready;
  logic [31:0]  in_data;
  logic         rpt_valid;
  logic [13:0]  rpt_size;
  logic         rpt_overflow;
  logic         rpt_taken;
  logic         rd_valid;
  logic         rd_release;
  logic [8:0]   rd_addr;
  logic         rd_last;
  logic         rd_data_valid;
  logic [127:0] rd_data;
  logic         bist_mode;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_clear;
  logic [3:0]   bist_fail;

  tile_lane dut (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .rpt_valid     (rpt_valid),
    .rpt_size      (rpt_size),
    .rpt_overflow  (rpt_overflow),
    .rpt_taken     (rpt_taken),
    .rd_valid      (rd_valid),
    .rd_release    (rd_release),
    .rd_addr       (rd_addr),
    .rd_last       (rd_last),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .bist_mode     (bist_mode),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  always #1 clk = ~clk;

  // stimulus and expected results
  logic [31:0] words [MaxWords];
  logic [19:0] expect_lines [MaxExpect];
  logic [31:0] meta [2];
  int          word_count;
  logic        input_gaps;
  logic        read_gaps;
  logic        stalls_allowed;
  string       words_file;
  string       expect_file;
  string       meta_file;

  int unsigned random_state = 32'h1234_5678;
  int          cycle = 0;
  int          errors = 0;
  int          finished = 0;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // a symbol taken before the previous tile is released waits in the lane, so its tile is not counted
  logic held = 1'b0;
  int  release_cycle = -8;

  // the lane stops for one cycle when a tile overflows
  int  overflow_cycle = -8;

  // feed link words, in order, with in_valid held until each is taken
  int  word_index = 0;
  int  gap_left = 0;
  int  data_left = 0;
  int  last_symbol_cycle = -1;
  int  symbol_gaps = 0;
  int  symbol_pairs = 0;
  int  first_gap_word = -1;
  int  first_gap_cycles = 0;
  int  longest_gap = 0;
  logic previous_was_symbol = 1'b0;
  logic previous_held = 1'b0;

  // tile figure: coded symbols over the cycles from the first symbol taken to the tile end taken
  int  tile_symbols = 0;
  int  tile_first_cycle = -1;
  logic tile_symbols_only = 1'b1;
  longint figure_symbols = 0;
  longint figure_cycles = 0;
  int  figure_tiles = 0;

  assign in_valid = !reset && word_index < word_count && gap_left == 0 && bist_mode == 1'b0;
  assign in_data = (word_index < word_count) ? words[word_index] : 32'd0;

  always @(posedge clk) begin
    if (!reset) begin
      if (in_valid && in_ready) begin
        word_index <= word_index + 1;
        if (input_gaps && next_random() % 4 == 0) begin
          gap_left <= int'(next_random() % 4) + 1;
        end

        if (data_left > 0) begin
          data_left <= data_left - 1;
          previous_was_symbol <= 1'b0;
          if (tile_first_cycle >= 0) begin
            tile_symbols_only <= 1'b0;
          end
        end else begin
          case (in_data[31:30])
            2'd0: begin
              if (previous_was_symbol && !previous_held) begin
                symbol_pairs <= symbol_pairs + 1;
                if (cycle - last_symbol_cycle > 2 && !(rpt_valid && rpt_overflow) && cycle > overflow_cycle + 2) begin
                  symbol_gaps <= symbol_gaps + 1;
                  if (first_gap_word < 0) begin
                    first_gap_word <= word_index;
                    first_gap_cycles <= cycle - last_symbol_cycle;
                  end
                  if (cycle - last_symbol_cycle > longest_gap) begin
                    longest_gap <= cycle - last_symbol_cycle;
                  end
                end
              end
              previous_was_symbol <= 1'b1;
              previous_held <= held || cycle < release_cycle + 3;
              last_symbol_cycle <= cycle;
              tile_symbols <= tile_symbols + 1;
              if (tile_first_cycle < 0) begin
                tile_first_cycle <= cycle;
                if (held || cycle < release_cycle + 3) begin
                  tile_symbols_only <= 1'b0;
                end
              end
            end
            2'd1: begin
              previous_was_symbol <= 1'b0;
              tile_symbols <= tile_symbols + int'(in_data[19:16]) + 1;
              tile_symbols_only <= 1'b0;
              if (tile_first_cycle < 0) begin
                tile_first_cycle <= cycle;
              end
            end
            2'd2: begin
              previous_was_symbol <= 1'b0;
              data_left <= 8;
              if (tile_first_cycle >= 0) begin
                tile_symbols_only <= 1'b0;
              end
            end
            default: begin
              previous_was_symbol <= 1'b0;
              if (tile_first_cycle >= 0 && tile_symbols_only && tile_symbols >= 8) begin
                figure_symbols <= figure_symbols + longint'(tile_symbols);
                figure_cycles <= figure_cycles + longint'(cycle - tile_first_cycle);
                figure_tiles <= figure_tiles + 1;
              end
              tile_symbols <= 0;
              tile_first_cycle <= -1;
              tile_symbols_only <= 1'b1;
            end
          endcase
        end
      end else if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end
    end
  end

  // count tile buffer writes since the last release
  int  buffer_writes = 0;
  logic tile_released;

  always @(posedge clk) begin
    if (tile_released) begin
      buffer_writes <= 0;
    end else if ((dut.u_tile_lo.enable && dut.u_tile_lo.write) || (dut.u_tile_hi.enable && dut.u_tile_hi.write)) begin
      buffer_writes <= buffer_writes + 1;
    end
  end

  // take reports, read each tile back and compare with the model
  typedef enum logic [2:0] {Idle, Reading, Draining, Releasing} reader_state_t;

  reader_state_t reader_state = Idle;
  int   expect_index = 0;
  int   tile_number = 0;
  int   tile_size = 0;
  int   word_total = 0;
  int   issue_count = 0;
  int   return_count = 0;
  int   wait_left = 0;
  int   read_order [512];
  logic [7:0] tile_bytes [8192];
  int   pending_address [$];
  int   pending_cycle [$];
  logic report_overflow_seen = 1'b0;
  int   overflow_tiles = 0;
  int   checked_bytes = 0;

  assign tile_released = rd_valid && (rd_release || rd_last);

  always @(posedge clk) begin
    if (tile_released) begin
      held <= 1'b0;
      release_cycle <= cycle;
    end else if (in_valid && in_ready && data_left == 0 && in_data[31:30] == 2'd3) begin
      held <= 1'b1;
    end
  end

  task automatic fail(input string message);
    $display("lane tb: ERROR at cycle %0d, tile %0d: %s", cycle, tile_number, message);
    errors = errors + 1;
  endtask

  task automatic compare_tile();
    logic [19:0] header;
    int size;
    header = expect_lines[expect_index];
    size = int'(header[15:0]);
    if (header == ExpectEnd) begin
      fail("report with no tile left in the expected results");
      return;
    end
    if (header[16]) begin
      expect_index = expect_index + 1;
      return;
    end
    for (int j = 0; j < size; j++) begin
      if (expect_lines[expect_index + 1 + j][7:0] !== tile_bytes[j]) begin
        fail($sformatf("byte %0d is %02x, expected %02x", j, tile_bytes[j], expect_lines[expect_index + 1 + j][7:0]));
        break;
      end
    end
    checked_bytes = checked_bytes + size;
    expect_index = expect_index + 1 + size;
  endtask

  always @(posedge clk) begin
    rpt_taken <= 1'b0;
    rd_valid <= 1'b0;
    rd_release <= 1'b0;
    rd_last <= 1'b0;
    if (!reset && !finished) begin
      case (reader_state)
        Idle: begin
          if (rpt_valid && !rpt_taken) begin
            logic [19:0] header;
            header = expect_lines[expect_index];
            rpt_taken <= 1'b1;
            tile_size = int'(rpt_size);
            if (header == ExpectEnd) begin
              fail("unexpected report");
            end else if (rpt_overflow !== header[16]) begin
              fail($sformatf("overflow %0b, expected %0b", rpt_overflow, header[16]));
            end else if (!rpt_overflow && tile_size != int'(header[15:0])) begin
              fail($sformatf("size %0d, expected %0d", tile_size, header[15:0]));
            end
            if (rpt_overflow) begin
              overflow_tiles = overflow_tiles + 1;
              overflow_cycle <= cycle;
              $display("lane tb: tile %0d overflow at cycle %0d", tile_number, cycle);
              wait_left = int'(next_random() % 64);
              reader_state <= Releasing;
            end else begin
              word_total = (tile_size + 15) / 16;
              if (buffer_writes != word_total) begin
                fail($sformatf("report with %0d of %0d words in the tile buffer", buffer_writes, word_total));
              end
              // read the last word first, since it is written last
              read_order[0] = word_total - 1;
              for (int j = 0; j < word_total - 1; j++) begin
                read_order[j + 1] = j;
              end
              issue_count = 0;
              return_count = 0;
              wait_left = 0;
              reader_state <= Reading;
            end
          end
        end
        Reading: begin
          if (wait_left > 0) begin
            wait_left = wait_left - 1;
          end else begin
            rd_valid <= 1'b1;
            rd_addr <= 9'(read_order[issue_count]);
            rd_last <= (issue_count == word_total - 1);
            pending_address.push_back(read_order[issue_count]);
            pending_cycle.push_back(cycle + 1);
            issue_count = issue_count + 1;
            if (read_gaps) begin
              wait_left = int'(next_random() % 3);
            end
            if (issue_count == word_total) begin
              reader_state <= Draining;
            end
          end
        end
        Draining: begin
          if (return_count == word_total) begin
            compare_tile();
            $display("lane tb: tile %0d, %0d bytes, checked at cycle %0d", tile_number, tile_size, cycle);
            tile_number = tile_number + 1;
            reader_state <= Idle;
          end
        end
        default: begin
          if (wait_left > 0) begin
            wait_left = wait_left - 1;
          end else begin
            rd_valid <= 1'b1;
            rd_release <= 1'b1;
            compare_tile();
            tile_number = tile_number + 1;
            reader_state <= Idle;
          end
        end
      endcase
    end
  end

  // read data exactly two cycles after the read command
  always @(posedge clk) begin
    if (!reset) begin
      if (rd_data_valid) begin
        if (pending_cycle.size() == 0) begin
          fail("read data with no read outstanding");
        end else begin
          int address;
          int issued;
          address = pending_address.pop_front();
          issued = pending_cycle.pop_front();
          if (cycle - issued != 2) begin
            fail($sformatf("read data %0d cycles after the command", cycle - issued));
          end
          for (int j = 0; j < 16; j++) begin
            tile_bytes[16 * address + j] = rd_data[8 * j +: 8];
          end
          return_count = return_count + 1;
        end
      end
    end
  end

  // control outputs are known from the first cycle after reset
  always @(posedge clk) begin
    if (!reset && $isunknown({in_ready, rpt_valid, rd_data_valid, bist_fail})) begin
      fail("unknown value on a control output");
    end
    if (!reset && rpt_valid && $isunknown({rpt_overflow, rpt_size})) begin
      fail("unknown value in a report");
    end
  end

  // memory BIST pass-through: all ones, then a read that expects zeros fails on every macro
  task automatic run_bist();
    bist_mode <= 1'b1;
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    for (int pass = 0; pass < 3; pass++) begin
      for (int address = 0; address < 256; address++) begin
        bist_write <= (pass == 0);
        bist_read <= (pass != 0);
        bist_addr <= 8'(address);
        bist_data <= (pass != 2);
        @(posedge clk);
        if (in_ready) begin
          fail("in_ready high in BIST mode");
        end
        if (pass == 1 && bist_fail != 4'd0) begin
          fail("BIST fail on a good macro");
        end
      end
    end
    bist_write <= 1'b0;
    bist_read <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (bist_fail != 4'hf) begin
      fail($sformatf("BIST fail bits %04b after a mismatch on every macro", bist_fail));
    end
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    @(posedge clk);
    if (bist_fail != 4'd0) begin
      fail("BIST fail bits not cleared");
    end
    bist_mode <= 1'b0;
  endtask

  initial begin
    bist_mode = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_addr = 8'd0;
    bist_data = 1'b0;
    bist_clear = 1'b0;
    rd_addr = 9'd0;
    for (int j = 0; j < MaxExpect; j++) begin
      expect_lines[j] = ExpectEnd;
    end
    if (!$value$plusargs("words=%s", words_file) || !$value$plusargs("expect=%s", expect_file)
        || !$value$plusargs("meta=%s", meta_file)) begin
      $fatal(1, "lane tb: +words=, +expect= and +meta= are required");
    end
    $readmemh(meta_file, meta);
    word_count = int'(meta[0]);
    input_gaps = meta[1][0];
    read_gaps = meta[1][1];
    stalls_allowed = meta[1][2];
    $readmemh(words_file, words, 0, word_count - 1);
    $readmemh(expect_file, expect_lines);
    $display("lane tb: %0d words from %s, input gaps %0b, read gaps %0b", word_count, words_file, input_gaps,
             read_gaps);

    repeat (4) @(posedge clk);
    reset = 1'b0;

    // run until every word is taken and every expected tile is checked
    while (!(word_index == word_count && reader_state == Idle && !rpt_valid
             && expect_lines[expect_index] == ExpectEnd) && errors == 0) begin
      @(posedge clk);
      if (cycle > 50 * word_count + 20000) begin
        fail("time-out");
      end
    end
    repeat (8) @(posedge clk);
    if (rpt_valid) begin
      fail("report after the last expected tile");
    end

    run_bist();
    finished = 1;

    $display("lane tb: %0d tiles (%0d overflow), %0d bytes compared, %0d cycles", tile_number, overflow_tiles,
             checked_bytes, cycle);
    $display("lane tb: symbol words back to back %0d, taken later than two cycles %0d", symbol_pairs, symbol_gaps);
    if (symbol_gaps != 0) begin
      $display("lane tb: first late symbol word %0d, taken %0d cycles after the one before, longest wait %0d cycles",
               first_gap_word, first_gap_cycles, longest_gap);
    end
    if (figure_cycles > 0) begin
      $display("lane tb: symbols per cycle while %0d tiles are open %0d / %0d = %f", figure_tiles, figure_symbols,
               figure_cycles, real'(figure_symbols) / real'(figure_cycles));
      if (!input_gaps && !stalls_allowed && 2 * figure_symbols <= figure_cycles) begin
        fail("symbol rate at or below one every two cycles");
      end
    end
    if (!input_gaps && !stalls_allowed && symbol_gaps != 0) begin
      fail("gap between symbol words at full rate");
    end
    if (errors == 0) begin
      $display("lane tb: PASS");
    end else begin
      $display("lane tb: FAIL, %0d errors", errors);
      $fatal(1, "lane tb: failed");
    end
    $finish;
  end

endmodule
