// Simulation model of fakeram_256x128

// Stuck read bits for testbenches. Add the end of an instance's hierarchical
// name to macros, and every read of that instance returns stuck_value in bit
// stuck_bit. Names are compared without backslashes and spaces and with "/"
// read as ".", and only by their end, level by level, where each level of the
// instance's name may carry a prefix (u_lane_0 matches u_u_lane_0). So the
// same name finds the instance in the RTL and in netlists, which escape, join
// and prefix names.
package fakeram_256x128_fault;
  string macros [$];
  int stuck_bit = 0;
  bit stuck_value = 1'b0;
endpackage

// A write replaces the word, and a read returns the word as it was before the
// edge. The output holds its value in cycles without an access.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  string path = "";
  string name = "";

  // keep the instance name without escapes
  initial begin
    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "/")
        name = {name, "."};
      else if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
  end

  function automatic bit ends_with(string text, string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic void split(string text, ref string levels [$]);
    string level = "";
    levels.delete();
    for (int i = 0; i < text.len(); i++)
      if (text[i] == ".") begin
        levels.push_back(level);
        level = "";
      end else
        level = {level, text.substr(i, i)};
    levels.push_back(level);
  endfunction

  // compare the target's levels with the last levels of the name
  function automatic bit name_matches(string target);
    string name_levels [$];
    string target_levels [$];
    int offset;
    split(name, name_levels);
    split(target, target_levels);
    if (target_levels.size() > name_levels.size())
      return 1'b0;
    offset = name_levels.size() - target_levels.size();
    foreach (target_levels[i])
      if (!ends_with(name_levels[offset + i], target_levels[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit faulty();
    foreach (fakeram_256x128_fault::macros[index])
      if (name_matches(fakeram_256x128_fault::macros[index]))
        return 1'b1;
    return 1'b0;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (faulty()) begin
        rd_out[fakeram_256x128_fault::stuck_bit] <= fakeram_256x128_fault::stuck_value;
      end
    end
  end

endmodule
