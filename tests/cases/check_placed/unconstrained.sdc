# ===========================================================================
# unconstrained.sdc -- bad case: an output left without a delay
# ===========================================================================

source constraints/func.sdc

unset_output_delay -clock core_clk [get_ports {rs_tvalid}]
