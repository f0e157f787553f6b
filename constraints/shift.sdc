# ===========================================================================
# shift.sdc -- scan shift mode constraints
# ===========================================================================

set scan_period 5000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives one scan clock into both clock ports.
create_clock -name scan_clk -period $scan_period [get_ports {core_clk ctrl_clk}]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Read again once the clock tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode selects the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 3  [all_inputs]
set_load 3  [all_outputs]
set_load 10 [get_ports {cq_* cs_*}]

# ---------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

# Scan chains
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay  {*}$scan_outside -max 2000 $scan_in_ports
set_input_delay  {*}$scan_outside -min 0    $scan_in_ports
set_output_delay {*}$scan_outside -max 2000 $scan_out_ports
set_output_delay {*}$scan_outside -min 0    $scan_out_ports

# Functional ports, which the tester holds or samples at the scan clock
set data_patterns {rx_* wr_* tc_* rs_* cq_* cs_* axil_*}
set data_in  [get_ports -filter "direction == input"  $data_patterns]
set data_out [get_ports -filter "direction == output" $data_patterns]
set_input_delay  {*}$scan_outside -max 2000 $data_in
set_input_delay  {*}$scan_outside -min 0    $data_in
set_output_delay {*}$scan_outside -max 2000 $data_out
set_output_delay {*}$scan_outside -min 0    $data_out

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# In test mode the resets bypass their synchronizers and reach the synchronous
# resets of the flops, and the session table's grant and session select,
# directly. The tester holds them still through the shift, so their delay is
# bounded at half the scan period.
set_max_delay -ignore_clock_latency 2500 -from [get_ports {core_rst_n ctrl_rst_n}]
# The resets do not change while the scan clock runs, so they have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
