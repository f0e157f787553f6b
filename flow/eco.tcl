# ===========================================================================
# eco.tcl -- timing repair on the routed database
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
read_db $build/5_route.odb
source $platform/setRC.tcl

foreach mode {func shift} {
    define_scenes $mode
}
keep_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# The routing stage's own extraction of this database. The SDC follows the
# parasitics, because it picks its reference pins by arrival.
read_spef $build/5_route.spef
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

set channel [open $reports/5_2_eco.rpt w]
report_scene_slacks $channel "Before the ECO"

# ---------------------------------------------------------------------------
# Misses
# ---------------------------------------------------------------------------

# Margins kept after routing. This extraction reads setup about 10 ps below
# sign-off's, so 40 ps here keeps what the earlier layouts had at sign-off,
# with room for the SRAMs' typical-only views. A grade may name its own
# hold margin.
set setup_goal 40
set hold_goal  10
if {[info exists ::env(HOLD_MARGIN)]} {
    set hold_goal $::env(HOLD_MARGIN)
}

set setup_worst   [worst_slack -max]
set hold_worst    [worst_slack -min]
set slew_misses   [sta::max_slew_violation_count]
set cap_misses    [sta::max_capacitance_violation_count]
set fanout_misses [sta::max_fanout_violation_count]
set misses [format "setup %.1f ps, hold %.1f ps, %d slew, %d capacitance and %d fanout misses" \
                $setup_worst $hold_worst $slew_misses $cap_misses $fanout_misses]
set design_misses [expr {$slew_misses + $cap_misses + $fanout_misses}]
puts $channel "Misses: $misses, against setup $setup_goal ps and hold $hold_goal ps"

# A clean database passes through as it is
if {$setup_worst >= $setup_goal && $hold_worst >= $hold_goal && $design_misses == 0} {
    puts $channel "Nothing to fix: 5_2_eco.odb is 5_route.odb unchanged"
    close $channel
    puts "ECO: nothing to fix ($misses), the routed database passes unchanged"
    file copy -force $build/5_route.odb  $build/5_2_eco.odb
    file copy -force $build/5_route.def  $build/5_2_eco.def
    file copy -force $build/5_route.spef $build/5_2_eco.spef
    exit
}
puts "ECO: repairing ($misses)"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------------------
# Setup by threshold voltage
# ---------------------------------------------------------------------------

# Faster flavours of the same footprint: no cell moves and no wire changes
if {$setup_worst < $setup_goal} {
    repair_timing -setup -setup_margin $setup_goal -sequence vt_swap -match_cell_footprint
}

# ---------------------------------------------------------------------------
# Hold and design rules
# ---------------------------------------------------------------------------

set hold_worst [worst_slack -min]
if {$hold_worst < $hold_goal || $design_misses > 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -hold -setup_margin 5 -hold_margin $hold_goal
    repair_held_nets ""

    # Only new and resized cells move; the rest are held while they are legalized
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # The touched nets lose their wires and get routes anew
    global_route -end_incremental
    detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
    puts $channel "Router violations: [detailed_route_num_drvs]"
}

set added   0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
        puts $channel "  $name: [dict get $before $name] to [[$inst getMaster] getName]"
    }
}
puts $channel "Cells added $added, resized or swapped $resized"

write_db  $build/5_2_eco.odb
write_def $build/5_2_eco.def

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco.spef
read_spef $build/5_2_eco.spef
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    read_sdc -mode $mode $sdc
}
report_scene_slacks $channel "After the ECO, extracted"
close $channel
