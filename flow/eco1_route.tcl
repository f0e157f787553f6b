# ===========================================================================
# eco1_route.tcl -- counter clear patch placed and routed
# ===========================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set start    $::env(ECO_START)
set patch    $::env(ECO_PATCH)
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
# Patch
# ---------------------------------------------------------------------------

set source [open $patch]
set lines [split [read $source] \n]
close $source

set cells   {}
set pins    {}
set removed {}
set windows {}
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line]
    switch [lindex $words 0] {
        reset   {}
        cell    { lappend cells [lrange $words 1 end] }
        pin     { lappend pins [lrange $words 1 end] }
        remove  { lappend removed [lindex $words 1] }
        window  { lappend windows [lrange $words 1 end] }
        default { error "patch: unknown line '$line'" }
    }
}

# Routing layers and the router's capacity as in the routing stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.20
global_route -start_incremental

# Every start cell keeps its place
set status {}
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# Fill leaves only the windows around the new cells
set fill_removed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} continue
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            lappend fill_removed [list [$inst getName] $master]
            break
        }
    }
}
foreach entry $fill_removed {
    odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}

# Nets whose pins change lose their wires and are routed again
set touched {}
proc net_of {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

foreach entry $cells {
    lassign $entry name master x y
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "patch: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach entry $pins {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    set net [net_of $block $net_name]
    $iterm connect $net
    dict set touched $net_name 1
}

foreach name $removed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

# Nets that the removed buffers leave with no pin
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}

global_connect

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

detailed_placement
check_placement

set worst_move 0
foreach entry $cells {
    lassign $entry name master x y
    set inst [$block findInst $name]
    lassign [$inst getLocation] px py
    set move [expr {abs($px - $x) + abs($py - $y)}]
    if {$move > $worst_move} {
        set worst_move $move
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}

write_db $build/7_1_patch.odb

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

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

set channel [open $reports/7_eco1.rpt w]
puts $channel "Cells added:            [llength $cells]"
puts $channel "Cells removed:          [llength $removed]"
puts $channel "Fill removed:           [llength $fill_removed]"
puts $channel "Nets rerouted:          [dict size $touched]"
puts $channel "Nets left with no pin:  $emptied"
puts $channel [format "Largest legalizer move: %.3f um" [expr {double($worst_move) / $dbu}]]
puts $channel "Router violations:      [detailed_route_num_drvs]"
report_scene_slacks $channel "Extracted parasitics"
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}
puts $channel $text
close $channel

set channel [open $reports/7_eco1_fill.txt w]
foreach entry $fill_removed {
    puts $channel [join $entry]
}
close $channel

# The finish stage reads the routed database under this name
file copy -force $build/7_2_route.odb $build/5_2_eco.odb
