// One clock gate and its flop

module clock_gate_flop (clk, enable, test_enable, d, q);
  input clk, enable, test_enable, d;
  output q;
  wire clk_gated;

  ICGx1_ASAP7_75t_R u_cg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk_gated), .D(d), .QN(q));
endmodule
