// ===========================================================================
// netlist.v -- gated flops beside idle SLVT buffers
// ===========================================================================

module ferret_iser (core_clk, enable, d, level, q, held);
  input core_clk;
  input enable;
  input d;
  input level;
  output [1:0] q;
  output [5:0] held;

  wire gated_clk;
  wire first;

  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(enable), .SE(q[1]), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R flop_first (.CLK(gated_clk), .D(d), .QN(first));
  INVx1_ASAP7_75t_R inverter (.A(first), .Y(q[0]));
  DFFHQNx1_ASAP7_75t_R flop_second (.CLK(gated_clk), .D(q[0]), .QN(q[1]));

  // Static SLVT buffers. Their leakage (0.31 uW at TT, 1.85 uW at SS) takes
  // both ratios over their limits at SS only.
  BUFx16f_ASAP7_75t_SL hold_0 (.A(level), .Y(held[0]));
  BUFx16f_ASAP7_75t_SL hold_1 (.A(level), .Y(held[1]));
  BUFx16f_ASAP7_75t_SL hold_2 (.A(level), .Y(held[2]));
  BUFx16f_ASAP7_75t_SL hold_3 (.A(level), .Y(held[3]));
  BUFx16f_ASAP7_75t_SL hold_4 (.A(level), .Y(held[4]));
  BUFx16f_ASAP7_75t_SL hold_5 (.A(level), .Y(held[5]));

endmodule
