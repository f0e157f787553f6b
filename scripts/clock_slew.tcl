# ===========================================================================
# clock_slew.tcl -- slew at every pin of the clock trees
# ===========================================================================

set build    $::env(FLOW_BUILD)
source [file dirname [info script]]/layout_reports.tcl

# Sign-off's clock-pin bar, held here at every pin of the trees: the inputs
# of their buffers and gates, and the clock pins of flops and macros
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]

# TT is the specification's corner for clock slew. SS and FF are reported
# beside it, so that the slow corner's figure is on record, and not judged.
source [file dirname [info script]]/../flow/corners.tcl
set corner  tt
set corners {tt ss ff}

read_db $build/6_final.odb
foreach mode {func shift} {
    set_mode $mode
    foreach scene_corner $corners {
        define_scene ${mode}_$scene_corner -mode $mode -liberty [concat $libraries($scene_corner) $srams]
        read_spef -corner ${mode}_$scene_corner $build/6_final_$scene_corner.spef
    }
}
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# ---------------------------------------------------------------------------
# Pins of each tree
# ---------------------------------------------------------------------------

set over 0
set total 0
foreach scene [list func_tt shift_tt func_ss shift_ss func_ff shift_ff] {
    set judged [string match *_$corner $scene]
    set_scene $scene
    foreach clock [lmap c [all_clocks] { get_name $c }] {
        set pins [concat [::clock_report::network_pins $clock] [::clock_report::register_pins $clock]]
        foreach pin [::clock_report::macro_pins] {
            if {$clock in [lmap c [get_property $pin clocks] { get_name $c }]} { lappend pins $pin }
        }
        if {![llength $pins]} continue
        set worst {0 ""}
        set misses {}
        foreach pin $pins {
            set value [::clock_report::slew $pin $scene]
            if {$value eq ""} {
                error "no slew at [get_full_name $pin] in $scene"
            }
            if {$value > [lindex $worst 0]} { set worst [list $value [get_full_name $pin]] }
            if {$value > $limit} { lappend misses [list $value [get_full_name $pin]] }
        }
        if {!$judged} {
            puts [format "%-9s %-9s %6d pins, worst %5.1f ps at %s, not judged" \
                      $scene $clock [llength $pins] {*}$worst]
            continue
        }
        incr total [llength $pins]
        incr over [llength $misses]
        puts [format "%-9s %-9s %6d pins, worst %5.1f ps at %s, %d over %.1f ps" \
                  $scene $clock [llength $pins] {*}$worst [llength $misses] $limit]
        foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 9] {
            puts [format "    %5.1f ps  %s" {*}$miss]
        }
    }
}

if {$over > 0} {
    puts "FAIL  clock slew: $over of $total tree pins over $limit ps at TT"
    exit 1
}
puts "PASS  clock slew: $total tree pins at or below $limit ps at TT"
