// fakeram_256x128 with one stuck bit

// The same model as the project's own, except in the one instance that the
// plusargs name: there, one bit of one word always reads the stuck value.
// The instance is matched by the end of its path, because a generate block
// may stand between the partition and the lane.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  bit           stuck = 1'b0;
  int           stuck_word = 0;
  int           stuck_bit = 0;
  bit           stuck_value = 1'b0;

  initial begin
    string partition;
    string macro;
    string path;
    string plain;
    path = $sformatf("%m");
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") plain = {plain, path.substr(i, i)};
    end
    if ($value$plusargs("bist_stuck_pair=%s", partition) && $value$plusargs("bist_stuck_macro=%s", macro)) begin
      for (int i = 0; i + partition.len() + 2 <= plain.len(); i++) begin
        if (plain.substr(i, i + partition.len() + 1) == {".", partition, "."} &&
            plain.len() >= macro.len() &&
            plain.substr(plain.len() - macro.len(), plain.len() - 1) == macro) begin
          stuck = 1'b1;
        end
      end
      void'($value$plusargs("bist_stuck_word=%d", stuck_word));
      void'($value$plusargs("bist_stuck_bit=%d", stuck_bit));
      void'($value$plusargs("bist_stuck_value=%d", stuck_value));
      if (stuck) begin
        $display("fakeram: bit %0d of word %0d stuck at %0d in %s", stuck_bit, stuck_word, stuck_value, plain);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (stuck && addr_in == 8'(stuck_word)) begin
        rd_out[stuck_bit] <= stuck_value;
      end
    end
  end

endmodule
