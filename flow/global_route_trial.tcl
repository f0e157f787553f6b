# ===========================================================================
# global_route_trial.tcl -- floorplan trial judged at global route
# ===========================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set reports  $build/reports
set scripts  [file normalize [file dirname [info script]]/../scripts]
file mkdir $reports

set_thread_count $::env(THREADS)
source $scripts/layout_reports.tcl
source [file dirname [info script]]/held_nets.tcl

# ---------------------------------------------------------------------------
# Corners and modes
# ---------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl
read_db $build/4_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    define_scenes $mode
    read_sdc -mode $mode $sdc
}
keep_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# ---------------------------------------------------------------------------
# Global route, as the routing stage runs it
# ---------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set adjustments {M2 0.50 M3 0.35 M4 0.20 M5 0.25 M6 0.15 M7 0.20}
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# An overflowing route is kept, so that the trial can show where it lies
tee -file $reports/5_1_trial_global_route.log \
    "global_route -congestion_report_file $reports/5_1_trial_congestion.rpt -allow_congestion"
estimate_parasitics -global_routing
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    read_sdc -mode $mode $sdc
}

set channel [open $reports/5_1_trial.rpt w]
report_scene_slacks $channel "Global route, before repair"

set hold_margin 10
if {[info exists ::env(HOLD_MARGIN)]} {
    set hold_margin $::env(HOLD_MARGIN)
}
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 5 -hold_margin $hold_margin
repair_held_nets -global_routing
detailed_placement
check_placement
tee -file $reports/5_1_trial_incremental.log "global_route -end_incremental"
estimate_parasitics -global_routing

report_scene_slacks $channel "Global route, after the routing stage's repair"
report_threshold_voltages $channel
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    report_checks -scenes func_ss -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1
    report_checks -scenes func_ff -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}
puts $channel $text
close $channel

# ---------------------------------------------------------------------------
# Regions of the floorplan
# ---------------------------------------------------------------------------

# The west strip lies between the core's west edge and the task banks, the
# band between the north and south banks, the east strip beyond the command
# queue
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set banks {}
set queue {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match *task_manager* [$inst getName]]} { lappend banks $entry }
    if {[string match *command_queue* [$inst getName]]} { lappend queue $entry }
}
proc extreme {boxes index pick} {
    tcl::mathfunc::$pick {*}[lmap box $boxes { lindex $box $index }]
}
proc um_box {x0 y0 x1 y1} {
    format "%.2f,%.2f,%.2f,%.2f" [expr {$x0 / $::micron}] [expr {$y0 / $::micron}] \
        [expr {$x1 / $::micron}] [expr {$y1 / $::micron}]
}
set bank_x0 [extreme $banks 0 min]
set bank_x1 [extreme $banks 2 max]
set south_top [extreme [lmap box $banks { expr {[lindex $box 1] == [extreme $banks 1 min] ? $box : [continue]} }] 3 max]
set north_bottom [extreme [lmap box $banks { expr {[lindex $box 3] == [extreme $banks 3 max] ? $box : [continue]} }] 1 min]
set queue_x1 [extreme $queue 2 max]
set regions [list \
    west=[um_box [$core xMin] [$core yMin] $bank_x0 [$core yMax]] \
    band=[um_box $bank_x0 $south_top $bank_x1 $north_bottom] \
    banks_to_queue=[um_box $bank_x1 [$core yMin] [extreme $queue 0 min] [$core yMax]] \
    east=[um_box $queue_x1 [$core yMin] [$core xMax] [$core yMax]]]

write_def $build/5_1_trial.def
write_guides $build/5_1_trial.guide

set command [list python3 $scripts/route_density.py --def $build/5_1_trial.def --guide $build/5_1_trial.guide \
    --lef $platform/lef/asap7_tech_1x_201209.lef \
    --adjust [join [lmap {layer adjustment} $adjustments { string cat $layer = $adjustment }] ,] \
    --out-prefix $reports/5_1_trial_routes]
foreach region $regions {
    lappend command --region $region
}
exec {*}$command >@ stdout 2>@ stderr
