# ===========================================================================
# netlist.sdc -- clock of the power cases
# ===========================================================================

create_clock -name core_clk -period 1066.665 [get_ports core_clk]
set_load 3 [all_outputs]
