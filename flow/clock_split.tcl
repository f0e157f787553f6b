# ===========================================================================
# clock_split.tcl -- tree loads moved to twin buffers
# ===========================================================================

# Sourced by the tree step once the tree is built and routed globally. The
# tree builder can leave a buffer away from its parent, with some loads
# back beside the parent, as clkbuf_leaf_1_core_clk was in release 1.1, or
# one buffer driving loads spread over a large part of the core, whose far
# loads then see the slowest edges of the tree. Both get a twin of the
# buffer, fed from the same net, and the loads concerned move to the twin.
# Every load keeps its number of levels, so the branch's latency stays where
# the tree builder balanced it.

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set ::twin_count 0

proc twin_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc twin_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The tree buffer that drives a net, the net at its input and that net's
# driver, or an empty list
proc twin_driver {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "BUFx16f_ASAP7_75t_R"} { return {} }
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set input [$iterm getNet]
        foreach other [$input getITerms] {
            if {[$other isOutputSignal]} { return [list $driver $input [$other getInst]] }
        }
    }
    return {}
}

# A twin of a buffer at a place, fed from its input net, taking some loads.
# A clock gate that fed the buffer alone now feeds two and goes one size up.
proc twin_make {driver input place loads net} {
    set block [ord::get_db_block]
    set index $::twin_count
    incr ::twin_count
    set twin [odb::dbInst_create $block [$driver getMaster] clkbuf_twin_$index]
    $twin setOrient [$driver getOrient]
    $twin setLocation {*}$place
    $twin setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_twin_$index]
    $output setSigType CLOCK
    $output setNonDefaultRule [$net getNonDefaultRule]
    foreach iterm [$twin getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input }
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    foreach iterm [$input getITerms] {
        if {![$iterm isOutputSignal]} continue
        set feeder [$iterm getInst]
        set master [[$feeder getMaster] getName]
        if {[regexp {^ICGx([0-9])_ASAP7_75t_R$} $master -> size] && $size < 5} {
            set larger [[ord::get_db] findMaster ICGx[expr {$size + 1}]_ASAP7_75t_R]
            $feeder swapMaster $larger
            puts "Clock twins: [$feeder getName] from $master to [$larger getName]"
        }
    }
    return [$twin getName]
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Loads out of the way
# ---------------------------------------------------------------------------

# A load that lies nearer the parent's driver than its own buffer is reached
# by a wire out to the buffer and back; its detour is the difference of the
# two Manhattan distances. The own check fails a detour over 45 um, which
# release 1.1's buffer had (52.2 um) and release 1.2's tree has not
# (42.7 um at most). Such loads move to a twin beside the parent's driver.
set detour_aim 40.0

set nets [lmap net [$block getNets] { expr {[$net getSigType] eq "CLOCK" ? $net : [continue]} }]
foreach net $nets {
    set found [twin_driver $net]
    if {[llength $found] == 0} continue
    lassign $found driver input parent
    set here [twin_centre $driver]
    set from [twin_centre $parent]
    set loads {}
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
        set there [twin_centre [$iterm getInst]]
        if {([twin_distance $here $there] - [twin_distance $from $there]) / $micron > $detour_aim} {
            lappend moved $iterm
        }
    }
    if {[llength $moved] == 0 || [llength $moved] == [llength $loads]} continue
    set twin [twin_make $driver $input [$parent getLocation] $moved $net]
    puts [format "Clock twins: %s, %d of %d loads out of the way moved to %s beside %s" \
              [$net getName] [llength $moved] [llength $loads] $twin [$parent getName]]
}

# ---------------------------------------------------------------------------
# Nets over the slew aim
# ---------------------------------------------------------------------------

# The estimate here reads within a few picoseconds of the final extraction
# on the nets that the tree leaves over the bar, and the trunk nets that
# read 50 to 55 ps here end under it. The loads on the far half of such a
# net move to a twin beside its buffer.
set slew_aim 55.0

proc twin_nets_over {aim} {
    set nets {}
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        set pins [concat [::clock_report::network_pins $clock] [::clock_report::register_pins $clock]]
        foreach pin $pins {
            set slew [::clock_report::slew $pin func_tt]
            if {$slew ne "" && $slew > $aim} {
                dict set nets [get_full_name [get_nets -of_objects $pin]] 1
            }
        }
    }
    dict keys $nets
}

if {$::twin_count > 0} {
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

foreach name [twin_nets_over $slew_aim] {
    set net [$block findNet $name]
    set found [twin_driver $net]
    if {[llength $found] == 0} {
        puts "Clock twins: $name is not driven by a tree buffer and stays"
        continue
    }
    lassign $found driver input parent
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] < 2} continue

    # Loads on the far side of the buffer along the wider spread
    set xs [lmap iterm $loads { lindex [twin_centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $loads { lindex [twin_centre [$iterm getInst]] 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap iterm $loads {
        list $iterm [lindex [twin_centre [$iterm getInst]] $axis]
    }]]
    set moved [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $entry 0 }]
    set twin [twin_make $driver $input [$driver getLocation] $moved $net]
    puts [format "Clock twins: %s over the slew aim, %d of %d loads moved to %s beside %s" \
              $name [llength $moved] [llength $loads] $twin [$driver getName]]
}

global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "Clock twins: $::twin_count twins, [llength [twin_nets_over $slew_aim]] nets still over $slew_aim ps at TT (estimate)"
