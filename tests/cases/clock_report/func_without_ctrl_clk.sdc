# ===========================================================================
# func_without_ctrl_clk.sdc -- functional mode with ctrl_clk left out
# ===========================================================================

create_clock -name core_clk -period 1066.665 [get_ports core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
