# ===========================================================================
# cts.tcl -- clock tree synthesis and timing repair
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
read_db $build/3_detail_place.odb
source $platform/setRC.tcl

# The tree is built for the functional clocks; shift mode joins for repair
define_scenes func
read_sdc -mode func $::env(SDC_FUNC)
set_scene func_ss
keep_cells

# ---------------------------------------------------------------------------
# Root clock gates
# ---------------------------------------------------------------------------

# The root gates are the clock gates on a clock port's own net. Each is placed
# beside its port, so that the whole tree below it is gated. Their enable
# flops stay with their units: placed at the root as well, they became
# ungated sinks that the tree could not delay enough.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set near   [expr {15 * $micron}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach clock [all_clocks] {
    set port  [lindex [get_property $clock sources] 0]
    set bterm [$block findBTerm [get_full_name $port]]
    set box   [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set gates {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} { lappend gates $cell }
    }

    # A column of gates from the port into the core, one every second row.
    # The clock ports sit over a channel between macros, and a column stays
    # in it where a row along the edge would reach the macros.
    set start_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set start_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    set inward_x [expr {($pin_x < [$core xMin]) - ($pin_x > [$core xMax])}]
    set inward_y [expr {($pin_y < [$core yMin]) - ($pin_y > [$core yMax])}]
    set step [expr {2 * $row_height}]
    set index 0
    foreach gate $gates {
        set inst [sta::sta_to_db_inst $gate]
        lassign [$inst getLocation] x y
        if {hypot($x - $start_x, $y - $start_y) <= $near} continue
        set depth [expr {$step * ($index + 1)}]
        set gate_x [expr {$start_x + $inward_x * $depth}]
        set gate_y [expr {$start_y + $inward_y * $depth}]
        $inst setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
        $inst setPlacementStatus PLACED
        puts "Root gate [get_full_name $gate] moved [format %.1f [expr {hypot($x - $gate_x, $y - $gate_y) / $micron}]] um to its clock port"
        incr index
    }
}
detailed_placement

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# Clock wires run on M5 and above, whose resistance is far below the
# platform's estimate for clock nets
set_wire_rc -clock -layer M5

# One cell for every level, so that the branches track one another from
# corner to corner. Of the single-cell trees BUFx16f gave the least spread at
# FF and TT with the fewest cells.
set tree_buffer BUFx16f_ASAP7_75t_R

# The tree builder's bounds on skew and slew are options of the tool in use,
# so CTS_ARGS brings them from the make include. Unbounded, the builder spent
# 180 ps of skew on timing, which breaks the port budgets' mean arrival.
clock_tree_synthesis \
    -buf_list $tree_buffer \
    -root_buf $tree_buffer \
    {*}$::env(CTS_ARGS)

# Changes to the tree's root that a layout makes before the clocks are related
if {[info exists ::env(CTS_ROOT_TCL)]} {
    foreach script $::env(CTS_ROOT_TCL) {
        source $script
    }
}

# ---------------------------------------------------------------------------
# Related clocks
# ---------------------------------------------------------------------------

# The tree builder balances each clock on its own. ctrl_clk and core_clk meet
# at the boundary with coincident edges, so the earlier tree is delayed by
# tree buffers at its root until the mean register latencies agree at SS.
# Latencies are taken on global routes: on placement estimates the long
# gated trunks read 25 ps slower than extracted, the short ctrl_clk tree not.
proc mean_latency {clock scene} {
    set values [lmap pin [::clock_report::register_pins $clock] { ::clock_report::arrival $pin $scene }]
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
global_route
estimate_parasitics -global_routing

set clocks [lmap clock [all_clocks] { get_name $clock }]
set latest [lindex $clocks 0]
foreach clock $clocks {
    dict set latency $clock [mean_latency $clock func_ss]
    if {[dict get $latency $clock] > [dict get $latency $latest]} { set latest $clock }
}
foreach clock $clocks {
    if {$clock eq $latest} continue
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set count 0
    set before [dict get $latency $clock]
    while {[dict get $latency $latest] - [dict get $latency $clock] > 0 && $count < 20} {
        set before [dict get $latency $clock]
        set net [get_nets -of_objects $port]
        global_route -start_incremental
        set last [insert_buffer -buffer_cell $tree_buffer -net [get_full_name $net] \
                      -buffer_name ${clock}_delay -net_name ${clock}_delayed]
        global_route -end_incremental
        estimate_parasitics -global_routing
        dict set latency $clock [mean_latency $clock func_ss]
        incr count
    }

    # The last buffer stays only if it brought the clocks closer
    set under [expr {[dict get $latency $latest] - $before}]
    set over  [expr {[dict get $latency $clock] - [dict get $latency $latest]}]
    if {$count > 0 && $over > $under} {
        global_route -start_incremental
        remove_buffers $last
        global_route -end_incremental
        estimate_parasitics -global_routing
        dict set latency $clock [mean_latency $clock func_ss]
        incr count -1
    }
    puts [format "Clock %s: %d root buffers, mean latency %.1f against %.1f for %s" \
              $clock $count [dict get $latency $clock] [dict get $latency $latest] $latest]
}
detailed_placement

# Changes to the built tree that a grade makes before repair
if {[info exists ::env(CTS_POST_TREE_TCL)]} {
    foreach script $::env(CTS_POST_TREE_TCL) {
        source $script
    }
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# The SDCs are read again so that port budgets count from the mean arrival
# of the tree. The shift scenes come first, because an SDC measures the mean
# arrival in the scenes of its mode.
set ::clock_tree_built 1
define_scenes shift
read_sdc -mode shift $::env(SDC_SHIFT)
read_sdc -mode func  $::env(SDC_FUNC)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

repair_design

# The delay cells, barred above for the tree, carry most of the hold
# padding at input ports whose minimum delay counts from the mean arrival.
# Hold is padded 15 ps past zero because sign-off sees each corner alone,
# with extracted wires: 5 ps over the margin that the flow keeps to its end,
# 10 ps unless a grade names its own.
set hold_margin 10
if {[info exists ::env(HOLD_MARGIN)]} {
    set hold_margin $::env(HOLD_MARGIN)
}
set tree_hold_margin [expr {$hold_margin + 5}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -setup -hold -setup_margin 10 -hold_margin $tree_hold_margin

# Weak delay cells before the SRAM pins break the slew limit at SS: mend
# them, and pad again what the larger cells took back
for {set round 0} {$round < 3 && [sta::max_slew_violation_count] > 0} {incr round} {
    repair_design
    repair_timing -hold -hold_margin $tree_hold_margin
}
repair_held_nets -placement
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $build/4_cts.odb
write_def $build/4_cts.def

estimate_parasitics -placement
::clock_report::write $reports/4_cts_clock.rpt {func_ss func_ff func_tt shift_ss shift_ff}

set channel [open $reports/4_cts_timing.rpt w]
foreach {scene kind} {func_ss max func_ff min shift_ff min func_ss min func_ff max} {
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay $kind -group_path_count 5 -format full_clock_expanded -digits 1
    }
    puts $channel $text
}
close $channel

set channel [open $reports/4_cts_summary.rpt w]
report_scene_slacks $channel "Estimated parasitics"
report_threshold_voltages $channel
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    report_cell_usage
}
puts $channel $text
close $channel
