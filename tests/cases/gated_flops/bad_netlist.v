// ===========================================================================
// bad_netlist.v -- one flop of four behind a functional clock gate
// ===========================================================================

module ferret_iser (core_clk, ctrl_clk, enable, d, q);
  input core_clk;
  input ctrl_clk;
  input enable;
  input d;
  output [3:0] q;

  wire gclk_functional;
  wire gclk_tied;
  wire tie_high;
  wire tie_buffered;
  wire clock_and;

  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
  BUFx2_ASAP7_75t_R tie_buffer (.A(tie_high), .Y(tie_buffered));
  ICGx1_ASAP7_75t_R gate_functional (.CLK(core_clk), .ENA(enable), .SE(1'b0), .GCLK(gclk_functional));
  ICGx1_ASAP7_75t_R gate_tied (.CLK(core_clk), .ENA(tie_buffered), .SE(1'b0), .GCLK(gclk_tied));
  AND2x2_ASAP7_75t_R gate_and (.A(ctrl_clk), .B(enable), .Y(clock_and));

  DFFHQNx1_ASAP7_75t_R flop_gated (.CLK(gclk_functional), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R flop_tied (.CLK(gclk_tied), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R flop_free (.CLK(core_clk), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R flop_anded (.CLK(clock_and), .D(d), .QN(q[3]));

endmodule
