// ===========================================================================
// bad_netlist.v -- two SLVT cells of three, and fill that is not counted
// ===========================================================================

module ferret_iser (a, y);
  input a;
  output y;

  wire first;
  wire second;

  INVx1_ASAP7_75t_SL inverter_first (.A(a), .Y(first));
  INVx1_ASAP7_75t_SL inverter_second (.A(first), .Y(second));
  BUFx2_ASAP7_75t_R buffer (.A(second), .Y(y));
  FILLER_ASAP7_75t_R FILLER_0_0 ();
  FILLER_ASAP7_75t_R FILLER_0_1 ();
  TAPCELL_ASAP7_75t_R TAP_0 ();

endmodule
