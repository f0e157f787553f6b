# ===========================================================================
# func_1ghz.sdc -- functional mode constraints, 1 GHz grade
# ===========================================================================

# ctrl_clk is divided by two from core_clk, with coincident rising edges
set core_period 1000
set ctrl_period [expr {2 * $core_period}]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Read again once the clock tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the clock gates and reset synchronizers in their functional paths
set_case_analysis 0 [get_ports test_mode]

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

set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Receive stream
set rx_in  [get_ports {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser[*]}]
set rx_out [get_ports rx_tready]
set_input_delay  {*}$core_outside -max 400 $rx_in
set_input_delay  {*}$core_outside -min 0   $rx_in
set_output_delay {*}$core_outside -max 400 $rx_out
set_output_delay {*}$core_outside -min 0   $rx_out

# Work requests
set wr_in  [get_ports wr_tready]
set wr_out [get_ports {wr_tvalid wr_tdata[*]}]
set_input_delay  {*}$core_outside -max 400 $wr_in
set_input_delay  {*}$core_outside -min 0   $wr_in
set_output_delay {*}$core_outside -max 400 $wr_out
set_output_delay {*}$core_outside -min 0   $wr_out

# Transport completions
set tc_in  [get_ports {tc_tvalid tc_tdata[*]}]
set tc_out [get_ports tc_tready]
set_input_delay  {*}$core_outside -max 400 $tc_in
set_input_delay  {*}$core_outside -min 0   $tc_in
set_output_delay {*}$core_outside -max 400 $tc_out
set_output_delay {*}$core_outside -min 0   $tc_out

# Response sends
set rs_in  [get_ports rs_tready]
set rs_out [get_ports {rs_tvalid rs_tdata[*] rs_tkeep[*] rs_tlast rs_tuser[*]}]
set_input_delay  {*}$core_outside -max 400 $rs_in
set_input_delay  {*}$core_outside -min 0   $rs_in
set_output_delay {*}$core_outside -max 400 $rs_out
set_output_delay {*}$core_outside -min 0   $rs_out

# Command queue
set cq_in  [get_ports cq_tready]
set cq_out [get_ports {cq_tvalid cq_tdata[*]}]
set_input_delay  {*}$core_outside -max 500 $cq_in
set_input_delay  {*}$core_outside -min 0   $cq_in
set_output_delay {*}$core_outside -max 500 $cq_out
set_output_delay {*}$core_outside -min 0   $cq_out

# Command status
set cs_in  [get_ports {cs_tvalid cs_tdata[*]}]
set cs_out [get_ports cs_tready]
set_input_delay  {*}$core_outside -max 500 $cs_in
set_input_delay  {*}$core_outside -min 0   $cs_in
set_output_delay {*}$core_outside -max 500 $cs_out
set_output_delay {*}$core_outside -min 0   $cs_out

# Control port
set axil_in  [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                         axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
                         axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay  {*}$ctrl_outside -max 1000 $axil_in
set_input_delay  {*}$ctrl_outside -min 0    $axil_in
set_output_delay {*}$ctrl_outside -max 1000 $axil_out
set_output_delay {*}$ctrl_outside -min 0    $axil_out

# Scan ports
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 500 $scan_in_ports
set_input_delay  {*}$core_outside -min 0   $scan_in_ports
set_output_delay {*}$core_outside -max 500 $scan_out_ports
set_output_delay {*}$core_outside -min 0   $scan_out_ports

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Each reset reaches only the clear of the first stage and the preset of the
# second stage of its two-flop synchronizer. The logic and the handshake
# output masks take the synchronizer output through one more flop of the same
# clock, so they are timed as clocked paths.
set core_reset_pins [get_pins {u_clock_control.u_core_reset_sync.u_stage1/RESETN
                               u_clock_control.u_core_reset_sync.u_stage2/SETN}]
set ctrl_reset_pins [get_pins {u_clock_control.u_ctrl_reset_sync.u_stage1/RESETN
                               u_clock_control.u_ctrl_reset_sync.u_stage2/SETN}]

# The assertion is asynchronous at those pins, so it is bounded at one period
# of the reset's own clock
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to $core_reset_pins
set_max_delay -ignore_clock_latency $ctrl_period -from [get_ports ctrl_rst_n] -to $ctrl_reset_pins
# The synchronizers take the release at their clock, so those pins have no
# hold requirement
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_pins
set_false_path -hold -from [get_ports ctrl_rst_n] -to $ctrl_reset_pins
