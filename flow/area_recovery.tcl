# ===========================================================================
# area_recovery.tcl -- cells with slack sized down after the tree's repair
# ===========================================================================

# Sourced by the routing stage after its repair on global routes, ahead of
# detailed routing. A grade that must fit the same core as the 937.5 MHz
# grade pays for its repairs by sizing down, and setting back to RVT, the
# cells whose paths keep slack. The setup margin is the ECO stage's goal, so
# that the routed database needs few threshold-voltage swaps to reach it.
proc recovery_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    expr {$area / ($micron * $micron)}
}

set area_before [recovery_cell_area]
repair_timing -recover_power 100 -setup_margin 10
set area_after [recovery_cell_area]
puts [format "Area recovery: standard cells %.1f um2 before, %.1f um2 after" $area_before $area_after]
report_worst_slack -max
report_worst_slack -min
