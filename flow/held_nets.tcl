# ===========================================================================
# held_nets.tcl -- design repair on the nets that case analysis holds
# ===========================================================================

# Case analysis holds scan_en and test_mode in both modes, so the timer gives
# their trees neither wires nor slew, and timing repair shrinks and moves
# their cells at will. Sign-off still holds every pin of them to the slew
# limit. Here the analysis is lifted, the wires are estimated again in the
# stage's own way (none for extracted parasitics), repair_design runs, and
# the SDCs then set the analysis again.
proc repair_held_nets {estimate} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }
    repair_design
    foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
        read_sdc -mode $mode $sdc
    }
}
