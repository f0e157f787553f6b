// ===========================================================================
// bad_netlist.v -- three SRAM macros for the idle activity in bad_idle.saif
// ===========================================================================

module ferret_iser (core_clk);
  input core_clk;

  fakeram_256x64 \u_bank.gen_ram[0].u_ram  (.clk(core_clk));
  fakeram_256x64 \u_bank.gen_ram[1].u_ram  (.clk(core_clk));
  fakeregfile_64x64 \u_table.u_regfile  (.rclk(core_clk), .wclk(core_clk));

endmodule
