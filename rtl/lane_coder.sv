// Multi-symbol range coder

module lane_coder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  // fetch stage: the operation's row and symbol
  input  logic         fetch_load,
  input  logic         fetch_literal,
  input  logic [3:0]   fetch_symbol,
  input  logic [3:0]   fetch_last,
  input  logic [255:0] fetch_row,
  // stage 1: products
  input  logic         product_load,
  input  logic         product_flush,
  // stage 2: normalization and output
  input  logic         code,
  input  logic         flush,
  input  logic         clear,
  output logic [1:0]   emit_count,
  output logic [8:0]   emit_first,
  output logic [7:0]   emit_second
);

  // fetch stage
  logic [3:0]  below;
  logic [8:0]  select_low;
  logic [9:0]  select_high;
  logic [9:0]  select_difference;
  logic [3:0]  select_term;

  // stage 1 operands
  logic [8:0]  low_value;
  logic [9:0]  difference;
  logic        high_odd;
  logic        zero;
  logic [3:0]  term;

  // stage 1
  logic [7:0]  range_top;
  logic        range_odd;
  logic [17:0] addend;
  logic [15:0] span;
  logic [15:0] low_step;

  // stage 2 operands
  logic [15:0] next_range;
  logic [15:0] low_add;

  // coder state: low is kept shifted left by shift = -1 - cnt, so the bits that
  // leave next always sit at 23:15 and low never shifts by the normalization
  logic [15:0] range;
  logic [23:0] low;
  logic [3:0]  shift;

  // gated clocks
  logic        operand_clk;
  logic        product_clk;
  logic        state_clk;

  // stage 2
  logic [3:0]  zeros;
  logic [23:0] low_sum;
  logic [23:7] flush_mask;
  logic [23:7] flush_bit;
  logic [23:7] flushed;
  logic [23:7] out_window;
  logic [1:0]  code_count;

  // select the two inverse CDF values; a literal bit uses the row {16384, 0}
  assign below = fetch_symbol - 4'd1;

  always_comb begin
    select_low = 9'd0;
    select_high = 10'd0;
    if (fetch_literal) begin
      select_high = fetch_symbol[0] ? 10'd0 : 10'd256;
      select_low = fetch_symbol[0] ? 9'd256 : 9'd0;
    end else begin
      if (fetch_symbol != fetch_last) begin
        select_high = {1'b0, fetch_row[16*fetch_symbol+6 +: 9]};
      end
      if (fetch_symbol != 4'd0) begin
        select_low = fetch_row[16*below+6 +: 9];
      end
    end
  end

  // fl is 32768 for symbol 0, which only enters the range through the difference
  assign select_difference = ((fetch_symbol == 4'd0) ? 10'd512 : {1'b0, select_low}) - select_high;

  // N for symbol 0, else N - s + 1, in units of four
  assign select_term = (fetch_symbol == 4'd0) ? fetch_last : fetch_last - fetch_symbol + 4'd1;

  clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (reset | fetch_load),
    .test_enable (scan_en),
    .clk_gated   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    low_value <= select_low;
    difference <= select_difference;
    high_odd <= select_high[0];
    zero <= (fetch_symbol == 4'd0);
    term <= select_term;
  end

  // Form the new range from one product: u - v, or r - v for symbol 0, equals
  // (r8 * (fl6 - fh6) + B0 - A0) / 2 plus 4, or plus r[7:0] - 4N, where A0 and B0
  // are the low bits of the two products that the separate halvings drop.
  assign range_top = range[15:8];
  assign range_odd = range_top[0];

  always_comb begin
    if (zero) begin
      addend = {9'd0, range[7:0], 1'b0} - {11'd0, term, 3'b000};
    end else begin
      addend = 18'd8;
    end
    addend = addend + {17'd0, range_odd & high_odd} - {17'd0, range_odd & low_value[0]};
  end

  assign span = 16'(({10'd0, range_top} * {8'd0, difference} + addend) >> 1);

  // form the increment of low, r - u
  assign low_step = range - 16'(({9'd0, range_top} * {8'd0, low_value}) >> 1) - {10'd0, term, 2'b00};

  clock_gate u_cg_product (
    .clk         (clk),
    .enable      (reset | product_load),
    .test_enable (scan_en),
    .clk_gated   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    next_range <= span;
    if (product_flush) begin
      low_add <= 16'h3fff;
    end else if (zero) begin
      low_add <= 16'd0;
    end else begin
      low_add <= low_step;
    end
  end

  // count leading zeros of the new range
  always_comb begin
    zeros = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (next_range[i]) begin
        zeros = 4'(15 - i);
      end
    end
  end

  assign low_sum = low + ({8'd0, low_add} << shift);

  // count the bytes that leave
  always_comb begin
    code_count = 2'd0;
    if (zeros > shift) begin
      code_count = 2'd1;
    end
    if ({1'b0, zeros} > {1'b0, shift} + 5'd8) begin
      code_count = 2'd2;
    end
  end

  // round up past the flush mask and set the bit above it
  assign flush_mask = 17'((24'h3fff << shift) >> 7);
  assign flush_bit = 17'((24'h4000 << shift) >> 7);
  assign flushed = (low_sum[23:7] & ~flush_mask) | flush_bit;

  assign out_window = flush ? flushed : low_sum[23:7];
  assign emit_first = out_window[23:15];
  assign emit_second = out_window[14:7];

  always_comb begin
    emit_count = 2'd0;
    if (flush) begin
      emit_count = (shift == 4'd0) ? 2'd2 : 2'd1;
    end else if (code) begin
      emit_count = code_count;
    end
  end

  // update the coder state
  clock_gate u_cg_state (
    .clk         (clk),
    .enable      (reset | clear | flush | code),
    .test_enable (scan_en),
    .clk_gated   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset | clear | flush) begin
      range <= 16'h8000;
      low <= 24'd0;
      shift <= 4'd8;
    end else if (code) begin
      range <= next_range << zeros;
      case (code_count)
        2'd0: begin
          low <= low_sum;
        end
        2'd1: begin
          low <= {1'b0, low_sum[14:0], 8'd0};
        end
        default: begin
          low <= {1'b0, low_sum[6:0], 16'd0};
        end
      endcase
      // two bytes add 16, which is 0 in four bits
      shift <= shift - zeros + {code_count[0], 3'b000};
    end
  end

endmodule
