// ===========================================================================
// netlist.v -- two gated flops for the power cases
// ===========================================================================

module ferret_iser (core_clk, enable, d, q);
  input core_clk;
  input enable;
  input d;
  output [1:0] q;

  wire gated_clk;
  wire first;

  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(enable), .SE(q[1]), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R flop_first (.CLK(gated_clk), .D(d), .QN(first));
  INVx1_ASAP7_75t_R inverter (.A(first), .Y(q[0]));
  DFFHQNx1_ASAP7_75t_R flop_second (.CLK(gated_clk), .D(q[0]), .QN(q[1]));

endmodule
