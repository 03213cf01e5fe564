// CDF row adaptation

module lane_adapt (
  input  logic         enable,
  input  logic [3:0]   symbol,
  input  logic [3:0]   last,
  input  logic [255:0] row,
  output logic [255:0] new_row
);

  logic [15:0] count;
  logic [2:0]  rate;

  assign count = row[255:240];

  // rate from count and alphabet size
  always_comb begin
    rate = 3'd4;
    if (count > 16'd15) begin
      rate = rate + 3'd1;
    end
    if (count > 16'd31) begin
      rate = rate + 3'd1;
    end
    if (last >= 4'd3) begin
      rate = rate + 3'd1;
    end
  end

  // update entries below the alphabet's last symbol
  // (32768 - x) >> rate is formed as 2^(15 - rate) - ceil(x / 2^rate), so that both
  // directions share one adder: x - (x >> rate) plus a small increment.
  for (genvar i = 0; i < 15; i++) begin : g_entry
    logic [15:0] entry;
    logic [15:0] shifted;
    logic        remainder;
    logic [15:0] increment;
    logic [15:0] adapted;

    assign entry = row[16*i+15:16*i];

    always_comb begin
      case (rate)
        3'd4: begin
          shifted = {4'd0, entry[15:4]};
          remainder = |entry[3:0];
        end
        3'd5: begin
          shifted = {5'd0, entry[15:5]};
          remainder = |entry[4:0];
        end
        3'd6: begin
          shifted = {6'd0, entry[15:6]};
          remainder = |entry[5:0];
        end
        default: begin
          shifted = {7'd0, entry[15:7]};
          remainder = |entry[6:0];
        end
      endcase
    end

    always_comb begin
      increment = 16'd1;
      if (4'(i) < symbol) begin
        increment = (16'd1 << (4'd15 - 4'(rate))) + {15'd0, ~remainder};
      end
    end

    assign adapted = entry + ~shifted + increment;
    assign new_row[16*i+15:16*i] = (enable && 4'(i) < last) ? adapted : entry;
  end

  // count saturates at 32
  assign new_row[255:240] = (enable && count < 16'd32) ? count + 16'd1 : count;

endmodule
