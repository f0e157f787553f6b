# ===========================================================================
# eco2_route.tcl -- far clock branches moved to the parent net
# ===========================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set start    $::env(ECO_START)
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)
source [file dirname [info script]]/../scripts/layout_reports.tcl

# ---------------------------------------------------------------------------
# Corners and modes
# ---------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl
read_db $start
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    define_scenes $mode
    read_sdc -mode $mode $sdc
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Loads to move
# ---------------------------------------------------------------------------

# The tree builder hung the task-bank branches on a buffer 55 um west of its
# own parent, so the clock runs west and back east on one long net. Every
# load that lies nearer the parent's driver than its own driver is moved to a
# new buffer beside the parent's driver, fed from the parent's net. A new
# driver keeps the long wires off the parent's net, whose other load heads a
# third of the core_clk flops; hung on that net directly, they arrived 9 ps
# later. Placed between the loads instead, it drew the parent's trunk into a
# staircase of short M6 and M7 segments, and those flops arrived 5 ps later.
set net_name   clknet_leaf_1_core_clk
set new_buffer clkbuf_task_banks_core_clk
set new_net    clknet_task_banks_core_clk
set master     BUFx16f_ASAP7_75t_R

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driver"
}

proc clock_input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no input"
}

set net        [$block findNet $net_name]
set driver     [driver_of $net]
set parent_net [[clock_input_of $driver] getNet]
set parent     [driver_of $parent_net]

set moved {}
foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set here [center [$iterm getInst]]
    if {[distance $here [center $parent]] < [distance $here [center $driver]]} {
        lappend moved $iterm
    }
}
if {[llength $moved] < 2} {
    error "[llength $moved] loads of $net_name lie nearer [$parent getName]: nothing to split"
}
set target [center $parent]

# ---------------------------------------------------------------------------
# Place for the new buffer
# ---------------------------------------------------------------------------

# The run of fill nearest the parent's driver that is wide enough. Only that
# fill is taken out; the finish stage fills what is left of the run.
set cell  [$db findMaster $master]
set width [$cell getWidth]
set runs [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set best {}
dict for {y cells} $runs {
    set cells [lsort -integer -index 0 $cells]
    set run {}
    foreach entry [concat $cells [list {-1 -1 {}}]] {
        lassign $entry x1 x2 inst
        if {[llength $run] && $x1 == [lindex $run end 1]} {
            lappend run $entry
            continue
        }
        if {[llength $run]} {
            set low [lindex $run 0 0]
            set high [lindex $run end 1]
            if {$high - $low >= $width} {
                set x [expr {min(max(round([lindex $target 0] - $width / 2.0), $low), $high - $width)}]
                set cost [distance [list [expr {$x + $width / 2.0}] [expr {$y + 0.0}]] $target]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $run]
                }
            }
        }
        set run [expr {$inst eq {} ? {} : [list $entry]}]
    }
}
if {![llength $best]} {
    error "no run of fill holds $master"
}
lassign $best cost x y run

# Fill starts and ends on the row's sites, so a place rounded up to a site
# stays inside the run
set row {}
foreach candidate [$block getRows] {
    if {[[$candidate getBBox] yMin] == $y} { set row $candidate }
}
set site_width [[$row getSite] getWidth]
set origin_x   [[$row getBBox] xMin]
set x [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]

set fill_removed {}
foreach entry $run {
    lassign $entry x1 x2 inst
    if {$x2 > $x && $x1 < $x + $width} {
        lappend fill_removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
}

# ---------------------------------------------------------------------------
# Change
# ---------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.20
global_route -start_incremental

set buffer [odb::dbInst_create $block $cell $new_buffer]
$buffer setOrient [$row getOrient]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set output [odb::dbNet_create $block $new_net]
$output setSigType CLOCK
$output setNonDefaultRule [$parent_net getNonDefaultRule]
foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent_net }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
}

set channel [open $reports/7_eco2_moves.txt w]
puts $channel [format "%s %s at (%.3f, %.3f) um, fed from %s, drives %s" $new_buffer $master \
                   [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$parent_net getName] $new_net]
foreach iterm $moved {
    set inst [$iterm getInst]
    puts $channel [format "%s/%s from %s to %s" [$inst getName] [[$iterm getMTerm] getName] $net_name $new_net]
    $iterm disconnect
    $iterm connect $output
}
close $channel
global_connect
check_placement

foreach changed [list $net $parent_net] {
    if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
    }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

global_route -end_incremental \
    -congestion_report_file $reports/7_route_congestion.rpt

detailed_route \
    -output_drc $reports/7_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

write_db $build/7_2_route.odb

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/7_2_route.spef
write_spef $spef
read_spef $spef
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    read_sdc -mode $mode $sdc
}

set channel [open $reports/7_eco2.rpt w]
puts $channel "Cells added:            1"
puts $channel "Loads moved:            [llength $moved]"
puts $channel "Fill removed:           [llength $fill_removed]"
puts $channel "Router violations:      [detailed_route_num_drvs]"
foreach scene {func_ss func_ff func_tt} {
    foreach name [list $net_name [$parent_net getName] $new_net] {
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
            puts $channel [format "%-8s %-26s %-58s slew %5.1f ps" $scene $name [get_full_name $pin] \
                               [::clock_report::slew $pin $scene]]
        }
    }
}
report_scene_slacks $channel "Extracted parasitics"
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}
puts $channel $text
close $channel

# The finish stage reads the routed database under this name
file copy -force $build/7_2_route.odb $build/5_2_eco.odb
