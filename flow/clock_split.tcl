# ===========================================================================
# clock_split.tcl -- tree nets over the slew aim shared with a twin buffer
# ===========================================================================

# Sourced by the tree step once the tree is built and routed globally. The
# tree builder can leave one buffer driving loads spread over a large part
# of the core, and the far loads then see the slowest edges of the tree. A
# net whose loads read over the aim at TT gets a twin of its driver, placed
# beside it and fed from the same net, and the loads on one side of the
# driver move to the twin. Every load keeps its number of levels, so the
# branch's latency stays where the tree builder balanced it.

# The estimate here reads within a few picoseconds of the final extraction
# on the nets that the tree leaves over the bar, and the trunk nets that
# read 50 to 55 ps here end under it
set slew_aim 55.0

proc split_load_pins {clock} {
    concat [::clock_report::network_pins $clock] [::clock_report::register_pins $clock]
}

proc split_nets_over {aim} {
    set nets {}
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        foreach pin [split_load_pins $clock] {
            set slew [::clock_report::slew $pin func_tt]
            if {$slew ne "" && $slew > $aim} {
                dict set nets [get_full_name [get_nets -of_objects $pin]] 1
            }
        }
    }
    dict keys $nets
}

set block [ord::get_db_block]
set split_count 0
set over [split_nets_over $slew_aim]
if {[llength $over] > 0} {
    global_route -start_incremental
}

foreach name $over {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    set driver_inst [$driver getInst]
    set input_net ""
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input_net [$iterm getNet] }
    }
    if {$input_net eq "" || [[$driver_inst getMaster] getName] ne "BUFx16f_ASAP7_75t_R"} {
        puts "Clock split: $name is driven by [$driver_inst getName], not a tree buffer, and stays"
        continue
    }

    # Loads on the far side of the driver along the wider spread
    lassign [$driver_inst getLocation] driver_x driver_y
    set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap iterm $loads {
        list $iterm [lindex [[$iterm getInst] getLocation] $axis]
    }]]
    set half [expr {[llength $sorted] / 2}]
    set moved [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]

    set twin_name clkbuf_split_$split_count
    set twin_net  clknet_split_$split_count
    set twin [odb::dbInst_create $block [$driver_inst getMaster] $twin_name]
    $twin setOrient [$driver_inst getOrient]
    $twin setLocation $driver_x $driver_y
    $twin setPlacementStatus PLACED
    set output [odb::dbNet_create $block $twin_net]
    $output setSigType CLOCK
    $output setNonDefaultRule [$net getNonDefaultRule]
    foreach iterm [$twin getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input_net }
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    puts [format "Clock split: %s, %d of %d loads moved to %s beside %s" \
              $name [llength $moved] [llength $loads] $twin_name [$driver_inst getName]]
    incr split_count

    # A clock gate that fed one buffer now feeds two: one size up
    foreach iterm [$input_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set feeder [$iterm getInst]
        set master [[$feeder getMaster] getName]
        if {[regexp {^ICGx([0-9])_ASAP7_75t_R$} $master -> size] && $size < 5} {
            set larger [[ord::get_db] findMaster ICGx[expr {$size + 1}]_ASAP7_75t_R]
            $feeder swapMaster $larger
            puts "Clock split: [$feeder getName] from $master to [$larger getName]"
        }
    }
}

if {[llength $over] > 0} {
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set left [split_nets_over $slew_aim]
puts "Clock split: $split_count nets split, [llength $left] nets still over $slew_aim ps at TT (estimate)"
