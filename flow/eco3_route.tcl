# ===========================================================================
# eco3_route.tcl -- delayed clock nets routed, data paths repaired
# ===========================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)
source [file dirname [info script]]/../scripts/layout_reports.tcl

# ---------------------------------------------------------------------------
# Corners and modes
# ---------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl
read_db $build/7_1_clock.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
foreach mode {func shift} {
    define_scenes $mode
}
keep_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

proc read_constraints {} {
    set ::clock_tree_built 1
    foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
        read_sdc -mode $mode $sdc
    }
    set_scene func_ss
}

proc extract {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
    read_spef $::build/$name.spef
    read_constraints
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    expr {$area / double($::dbu * $::dbu)}
}

proc endpoints_under {delay scene margin} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $margin -scenes $scene] {
        incr count
    }
    return $count
}

# Skew and mean arrival of the core_clk flops, midway between early and late
proc flop_figures {scene} {
    set values {}
    foreach pin [::clock_report::register_pins core_clk] {
        lappend values [::clock_report::arrival $pin $scene]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [expr {$high - $low}] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $low $high
}

# The grade keeps 8 ps of hold, but after the delays this extraction read
# hold 2 ps above sign-off at the input ports (trial T3: +8.1 here, +6.1 ps
# at sign-off on cs_tdata), so the ECO keeps 10 ps
set hold_margin  10.0
set setup_margin 10.0
proc report_state {channel title} {
    puts $channel $title
    foreach scene {func_ss func_ff} {
        lassign [flop_figures $scene] skew mean low high
        puts $channel [format "  %-8s core_clk flops: skew %5.1f ps (%.1f to %.1f), mean %.1f ps" $scene $skew $low $high $mean]
    }
    foreach {label delay scene margin} [list "setup at SS" max func_ss $::setup_margin "hold at FF" min func_ff $::hold_margin \
                                            "hold at TT" min func_tt $::hold_margin "hold at FF, shift" min shift_ff $::hold_margin] {
        puts $channel [format "  %-20s %6d endpoints under %.0f ps" $label [endpoints_under $delay $scene $margin] $margin]
    }
    report_scene_slacks $channel "  Slack by scene"
    puts $channel [format "  Standard cell area %.2f um2" [cell_area]]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------------------
# Delayed clock nets
# ---------------------------------------------------------------------------

# Only the nets at the delay cells' pins lose their wires; every other net
# keeps its routes
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.20
global_route -start_incremental

set clock_nets {}
foreach inst [$block getInsts] {
    if {![string match clkdly_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set clock_nets [$net getName] $net }
    }
}
if {![dict size $clock_nets]} { error "no delay cells in [file normalize $build/7_1_clock.odb]" }
dict for {name net} $clock_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/7_eco3_clock_congestion.rpt
detailed_route -output_drc $reports/7_eco3_clock_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/7_2_clock_route.odb

extract 7_2_clock_route
set channel [open $reports/7_eco3_route.rpt w]
puts $channel "Clock nets rerouted:    [dict size $clock_nets]"
report_state $channel "Delays routed, no data repair"

# ---------------------------------------------------------------------------
# Hold at FF
# ---------------------------------------------------------------------------

# Fill gives way to the hold cells, and the finish stage fills the gaps
# again. Every cell of the start is held while the new ones are legalized.
# Only ends that miss the margin get cells (ECO_HOLD_ARGS): padding every
# end near it, as the repair does by default, took 1,717 cells for 65 ends
# in a trial.
remove_fillers
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
set area_before [cell_area]
repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS)
set area_hold [expr {[cell_area] - $area_before}]

# ---------------------------------------------------------------------------
# Setup at SS
# ---------------------------------------------------------------------------

# Faster flavours of the same footprint
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

# The hold cells are paid for by smaller cells where setup keeps the margin,
# each in its place
set area_recovery [cell_area]
repair_timing -recover_power 100 -setup_margin $setup_margin {*}$::env(ECO_RECOVERY_ARGS)
set area_recovery [expr {$area_recovery - [cell_area]}]

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
global_route -end_incremental -congestion_report_file $reports/7_eco3_route_congestion.rpt
detailed_route -output_drc $reports/7_eco3_route_drc.rpt -verbose 1
puts $channel "Router violations:      [detailed_route_num_drvs]"

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set added   0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
        puts $channel "  $name: [dict get $before $name] to [[$inst getMaster] getName]"
    }
}
puts $channel [format "Hold cells:             %d, %.2f um2" $added $area_hold]
puts $channel [format "Area recovered:         %.2f um2" $area_recovery]
puts $channel "Cells resized:          $resized"

write_db $build/7_3_route.odb
extract 7_3_route
report_state $channel "After the repair"
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $channel $text
close $channel

# The finish stage reads the routed database under this name
file copy -force $build/7_3_route.odb $build/5_2_eco.odb

set channel [open $reports/7_eco3_route.rpt]
puts [read $channel]
close $channel
