// Carry resolver with value queue

module lane_carry (
  input  logic       clk,
  input  logic       reset,
  input  logic       clear,
  // values from the coder, up to two a cycle
  input  logic [1:0] push_count,
  input  logic [8:0] push_first,
  input  logic [7:0] push_second,
  input  logic       push_last,
  output logic [3:0] level,
  // bytes to the packer: a head byte, then fill bytes
  output logic        chunk_valid,
  output logic [7:0]  chunk_head_byte,
  output logic [7:0]  chunk_fill_byte,
  output logic [13:0] chunk_count,
  output logic        chunk_final
);

  // value queue
  logic [9:0]  entries [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [9:0]  head_entry;
  logic        head_valid;
  logic        head_carry;
  logic [7:0]  head_byte;
  logic        head_last;
  logic        plain_ff;
  logic        pop;

  // resolver state
  logic        pending_valid;
  logic [7:0]  pending_byte;
  logic [13:0] run;
  logic        final_due;

  // release of the pending byte and its run
  logic        release_value;
  logic        release_final;
  logic        release_any;
  logic [7:0]  release_head;
  logic [7:0]  release_fill;

  assign head_entry = entries[read_pointer];
  assign head_valid = (level != 4'd0);
  assign head_last = head_entry[9];
  assign head_carry = head_entry[8];
  assign head_byte = head_entry[7:0];
  assign plain_ff = !head_carry && (head_byte == 8'hff);

  // the packer takes a whole run in one chunk, so only the tile's last release holds a value back
  assign release_final = final_due;
  assign pop = head_valid && !(pending_valid && !plain_ff && final_due);
  assign release_value = pop && pending_valid && !plain_ff;
  assign release_any = release_value || release_final;

  assign release_head = pending_byte + {7'd0, release_value & head_carry};
  assign release_fill = (release_value && head_carry) ? 8'h00 : 8'hff;

  // queue pointers
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      level <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push_count};
      read_pointer <= read_pointer + {2'd0, pop};
      level <= level + {2'd0, push_count} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      entries[write_pointer] <= {push_last & (push_count == 2'd1), push_first};
    end
    if (push_count == 2'd2) begin
      entries[write_pointer + 3'd1] <= {push_last, 1'b0, push_second};
    end
  end

  // pending byte and run
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      pending_valid <= 1'b0;
      final_due <= 1'b0;
    end else if (release_final) begin
      pending_valid <= 1'b0;
      final_due <= 1'b0;
    end else if (pop) begin
      pending_valid <= 1'b1;
      final_due <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && pending_valid && plain_ff) begin
      run <= run + 14'd1;
    end else if (pop) begin
      run <= 14'd0;
      pending_byte <= head_byte;
    end
  end

  // chunk register
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= release_any;
    end
  end

  always_ff @(posedge clk) begin
    if (release_any) begin
      chunk_head_byte <= release_head;
      chunk_fill_byte <= release_fill;
      chunk_count <= run + 14'd1;
      chunk_final <= release_final;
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

  // queue never overflows, and a carry always finds a pending byte
  always @(posedge clk) begin
    if (checks_armed && !reset && !clear) begin
      assert ({1'b0, level} + {3'd0, push_count} <= 5'd8 + {4'd0, pop});
      assert (!(pop && head_carry && !pending_valid));
    end
  end
`endif

endmodule
