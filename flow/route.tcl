# ===========================================================================
# route.tcl -- global and detailed routing
# ===========================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)
source [file dirname [info script]]/../scripts/layout_reports.tcl
source [file dirname [info script]]/held_nets.tcl

# ---------------------------------------------------------------------------
# Corners and modes
# ---------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl
read_db $build/4_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Scenes come before each SDC, which measures the mean arrival in them
set ::clock_tree_built 1
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    define_scenes $mode
    read_sdc -mode $mode $sdc
}
keep_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# M1 is left to the cells' pins, and M8 and M9 to the chip's grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity kept back for the detailed router. M2 carries the rails' vias and
# most pin access, M3 the rest of it. On the trial placement the gcells over
# their adjusted capacity were all horizontal, between the task banks and
# the command queue's macros, so the horizontal M4 and M6 keep back less.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.20

global_route \
    -guide_file $build/5_route.guide \
    -congestion_report_file $reports/5_route_congestion.rpt

estimate_parasitics -global_routing

# The SDC picks its reference pins by arrival, so it is read again on wires
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    read_sdc -mode $mode $sdc
}

set channel [open $reports/5_route_global.rpt w]
report_scene_slacks $channel "Before repair"

# Cells that repair moves or adds get routes of their own at the end. Hold
# keeps the flow's margin, 10 ps unless a grade names its own.
set hold_margin 10
if {[info exists ::env(HOLD_MARGIN)]} {
    set hold_margin $::env(HOLD_MARGIN)
}
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 5 -hold_margin $hold_margin
repair_held_nets -global_routing

# Changes after repair that a grade makes
if {[info exists ::env(ROUTE_POST_REPAIR_TCL)]} {
    foreach script $::env(ROUTE_POST_REPAIR_TCL) {
        source $script
    }
}
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_scene_slacks $channel "After repair"
close $channel

write_db $build/5_1_global_route.odb

# Detailed routing starts only from a route with no overflow (global_route
# stops on overflow) and with setup and hold nearly met
set setup_floor -20
set hold_floor  -5
set setup_worst [worst_slack -max]
set hold_worst  [worst_slack -min]
if {$setup_worst < $setup_floor || $hold_worst < $hold_floor} {
    error [format "global route: setup %.1f ps and hold %.1f ps, below %d and %d; not routing in detail" \
               $setup_worst $hold_worst $setup_floor $hold_floor]
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so this count is zero unless the LEF
# changes; the repair then uses metal jumpers, as the kit has no diode cell.
set antennas [check_antennas -report_file $reports/5_route_antenna_global.rpt]
if {$antennas > 0} {
    repair_antennas {} -jumper_only -ratio_margin 10
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]

# The database is written before extraction, which drops the router's patches
write_db  $build/5_route.odb
write_def $build/5_route.def

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/5_route.spef
write_spef $spef
read_spef $spef
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    read_sdc -mode $mode $sdc
}

set violations [detailed_route_num_drvs]
set channel [open $reports/5_route_summary.rpt w]
puts $channel "Router violations: $violations"
puts $channel "Antenna violations: $antennas"
report_scene_slacks $channel "Extracted parasitics"
report_threshold_voltages $channel
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_wire_length -summary
    report_design_area
}
puts $channel $text
close $channel

set channel [open $reports/5_route_timing.rpt w]
foreach {scene kind} {func_ss max func_ff min shift_ff min} {
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay $kind -group_path_count 5 -format full_clock_expanded -digits 1
    }
    puts $channel $text
}
close $channel
