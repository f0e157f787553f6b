# ===========================================================================
# eco3_clock.tcl -- early clock branches delayed into the skew window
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

# The start's own extraction at each corner, one scene a corner and mode
source [file dirname [info script]]/corners.tcl
read_db $start
foreach mode {func shift} {
    define_scenes $mode
}
foreach mode {func shift} {
    foreach corner [dict get $::mode_corners $mode] {
        read_spef -corner ${mode}_$corner [file rootname $start]_$corner.spef
    }
}
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_scene func_ss

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Windows a little narrower than the allowance at each corner (42 and 26 ps),
# for the change in the routed wires of the new cells
set window_ss 38.0
set window_ff 24.0

# A branch gets one delay when most of its registers start before the window
set early_share 0.5

# Setup slack kept on the paths that a lifted group launches
set launch_margin 10.0

# Delay cells: RVT buffers, as the rest of the tree
set delay_cells {
    BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R
    BUFx16f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx2_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx24_ASAP7_75t_R BUFx4_ASAP7_75t_R
}

# ---------------------------------------------------------------------------
# Groups of registers by leaf net
# ---------------------------------------------------------------------------

proc midway {pin scene} {
    set value [::clock_report::arrival $pin $scene]
    if {$value eq ""} { error "no core_clk arrival at [get_full_name $pin] in $scene" }
    return $value
}

proc group_figures {pins} {
    set ss [lmap pin $pins { midway $pin func_ss }]
    set ff [lmap pin $pins { midway $pin func_ff }]
    list [tcl::mathfunc::min {*}$ss] [expr {[tcl::mathop::+ {*}$ss] / double([llength $ss])}] \
         [tcl::mathfunc::max {*}$ss] [tcl::mathfunc::min {*}$ff] \
         [expr {[tcl::mathop::+ {*}$ff] / double([llength $ff])}] [tcl::mathfunc::max {*}$ff]
}

set registers [::clock_report::register_pins core_clk]
if {![llength $registers]} { error "no core_clk registers" }
set groups {}
foreach pin $registers {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
}

# Figures, tree path and branch of each group, and the groups below each
# tree cell
set figures {}
set paths {}
set below {}
set children {}
foreach net [dict keys $groups] {
    set pins [dict get $groups $net]
    dict set figures $net [group_figures $pins]
    set path [lmap cell [::clock_report::path [lindex $pins 0]] { get_full_name $cell }]
    dict set paths $net $path
    foreach cell $path {
        dict lappend below $cell $net
    }
    foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
        dict set children $parent $child 1
    }
}
set root [lindex [dict get $paths [lindex [dict keys $groups] 0]] 0]

proc mean_arrival {scene} {
    set values [lmap pin $::registers { midway $pin $scene }]
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {scene} {
    set values [lmap pin $::registers { midway $pin $scene }]
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# ---------------------------------------------------------------------------
# Window
# ---------------------------------------------------------------------------

set end_ss   [tcl::mathfunc::max {*}[lmap {net values} $figures { lindex $values 2 }]]
set end_ff   [tcl::mathfunc::max {*}[lmap {net values} $figures { lindex $values 5 }]]
set start_ss [expr {$end_ss - $window_ss}]
set start_ff [expr {$end_ff - $window_ff}]

proc is_early {net} {
    lassign [dict get $::figures $net] min_ss - - min_ff
    expr {$min_ss < $::start_ss || $min_ff < $::start_ff}
}

# Register count, range at both corners and early registers below a cell
proc branch_figures {nets} {
    set count 0
    set early 0
    set ranges {}
    foreach net $nets {
        set size [llength [dict get $::groups $net]]
        incr count $size
        if {[is_early $net]} { incr early $size }
        lappend ranges [dict get $::figures $net]
    }
    list $count $early \
        [tcl::mathfunc::min {*}[lmap range $ranges { lindex $range 0 }]] \
        [tcl::mathfunc::max {*}[lmap range $ranges { lindex $range 2 }]] \
        [tcl::mathfunc::min {*}[lmap range $ranges { lindex $range 3 }]] \
        [tcl::mathfunc::max {*}[lmap range $ranges { lindex $range 5 }]]
}

# ---------------------------------------------------------------------------
# Diagnosis
# ---------------------------------------------------------------------------

set mean_ss_before [mean_arrival func_ss]
set mean_ff_before [mean_arrival func_ff]
set spread_ss_before [spread func_ss]
set spread_ff_before [spread func_ff]

proc port_arrivals {} {
    set rows {}
    foreach prefix $::clock_report::interfaces {
        set pins [lmap pin [::clock_report::port_register_pins $prefix] { get_full_name $pin }]
        set pins [lmap pin $pins { expr {[lsearch -exact $::register_names $pin] >= 0 ? $pin : [continue]} }]
        if {![llength $pins]} continue
        set ss [::clock_report::stats [lmap pin $pins { midway [get_pins $pin] func_ss }]]
        set ff [::clock_report::stats [lmap pin $pins { midway [get_pins $pin] func_ff }]]
        dict set rows $prefix [list {*}[lrange $ss 0 3] {*}[lrange $ff 1 3]]
    }
    return $rows
}
set register_names [lmap pin $registers { get_full_name $pin }]
set ports_before [port_arrivals]

# Each leaf net's group, with the twin, clock gate and leaf driver it hangs on
proc write_groups {file title} {
    set channel [open $file w]
    puts $channel $title
    puts $channel [format "Window at SS %.1f to %.1f ps (%.0f ps), at FF %.1f to %.1f ps (%.0f ps)" \
                       $::start_ss $::end_ss $::window_ss $::start_ff $::end_ff $::window_ff]
    puts $channel ""
    puts $channel [format "%-34s %5s %7s %7s %7s %7s %7s %7s %-5s %-16s %-46s %s" leaf_net regs \
                       ss_min ss_mean ss_max ff_min ff_mean ff_max early twin gate driver]
    foreach net [lsort [dict keys $::groups]] {
        set pins [dict get $::groups $net]
        set path [lmap cell [::clock_report::path [lindex $pins 0]] { get_full_name $cell }]
        set twin [lsearch -inline -glob $path clkbuf_twin_*]
        set gate [::clock_report::branch [lindex $pins 0]]
        set values [group_figures $pins]
        puts $channel [format "%-34s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %-5s %-16s %-46s %s" $net \
                           [llength $pins] {*}$values \
                           [expr {[lindex $values 0] < $::start_ss || [lindex $values 3] < $::start_ff ? "yes" : "no"}] \
                           [expr {$twin eq "" ? "-" : $twin}] \
                           [expr {$gate eq "" ? "-" : [get_full_name $gate]}] [lindex $path end]]
    }
    close $channel
}
write_groups $reports/7_eco3_groups.txt \
    "core_clk register groups by leaf net on [file normalize $start], midway arrivals in ps"

# ---------------------------------------------------------------------------
# Branches to delay
# ---------------------------------------------------------------------------

# From the root down, a cell whose registers mostly start before the window,
# and which all fit in it after one lift, is an early branch. Elsewhere the
# search goes down a level, and an early group hung directly on a cell that
# is no early branch gets a delay of its own on its leaf net.
set plan {}
proc descend {cell} {
    set nets [dict get $::below $cell]
    if {![llength [lmap net $nets { expr {[is_early $net] ? $net : [continue]} }]]} return
    lassign [branch_figures $nets] count early min_ss max_ss min_ff max_ff
    set room_ss [expr {$::end_ss - $max_ss}]
    set room_ff [expr {$::end_ff - $max_ff}]
    set need_ss [expr {max($::start_ss - $min_ss, 0.0)}]
    set need_ff [expr {max($::start_ff - $min_ff, 0.0)}]
    if {$early >= $::early_share * $count && $room_ss >= $need_ss && $room_ff >= $need_ff} {
        lappend ::plan [list branch $cell $nets]
        return
    }
    foreach net $nets {
        if {[lindex [dict get $::paths $net] end] eq $cell && [is_early $net]} {
            lappend ::plan [list group $net [list $net]]
        }
    }
    if {[dict exists $::children $cell]} {
        foreach child [lsort [dict keys [dict get $::children $cell]]] {
            descend $child
        }
    }
}
descend $root

# ---------------------------------------------------------------------------
# Launch slack
# ---------------------------------------------------------------------------

# Worst setup slack at SS of the paths that a branch's registers launch into
# registers outside it, which are lifted less or not at all. The branch's own
# registers move with it.
proc launch_slack {nets} {
    set pins {}
    set inside {}
    foreach net $nets {
        foreach pin [dict get $::groups $net] {
            lappend pins $pin
            dict set inside [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set worst {}
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                   -scenes func_ss -sort_by_slack]
    foreach path_end $paths {
        set end_pin [get_property $path_end endpoint]
        set end_cell [get_cells -quiet -of_objects $end_pin]
        if {$end_cell ne "" && [dict exists $inside [get_full_name $end_cell]]} continue
        return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name $end_pin]]
    }
    return [list 1e9 - -]
}

# ---------------------------------------------------------------------------
# Delays
# ---------------------------------------------------------------------------

# Runs of fill in each row, as {x_min x_max instance}
proc fill_runs {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return $rows
}

# The new cell goes into the nearest stretch of fill that holds it; only the
# fill under it is taken out, and the finish stage fills the rest again
set fill_removed 0
proc place_in_fill {inst target} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y cells} [fill_runs] {
        set cells [lsort -integer -index 0 $cells]
        set run {}
        foreach entry [concat $cells [list {-1 -1 {}}]] {
            lassign $entry x1 x2 fill
            if {[llength $run] && $x1 == [lindex $run end 1]} {
                lappend run $entry
                continue
            }
            if {[llength $run]} {
                set low [lindex $run 0 0]
                set high [lindex $run end 1]
                if {$high - $low >= $width} {
                    set x [expr {min(max(round([lindex $target 0] - $width / 2.0), $low), $high - $width)}]
                    set cost [expr {abs($x + $width / 2.0 - [lindex $target 0]) + abs($y - [lindex $target 1])}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y $run]
                    }
                }
            }
            set run [expr {$fill eq {} ? {} : [list $entry]}]
        }
    }
    if {![llength $best]} { error "no stretch of fill holds [$inst getName]" }
    lassign $best cost x y run
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} { set found $row }
    }
    set site_width [[$found getSite] getWidth]
    set origin_x [[$found getBBox] xMin]
    set x [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    foreach entry $run {
        lassign $entry x1 x2 fill
        if {$x2 > $x && $x1 < $x + $width} {
            odb::dbInst_destroy $fill
            incr ::fill_removed
        }
    }
    $inst setOrient [$found getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc pin_place {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Where a branch's delay goes: below a root gate that heads the whole branch,
# so that the delay stops in idle cycles, else at the input of the branch's
# own twin, gate or buffer. A group's delay drives its registers alone.
proc delay_site {kind name} {
    if {$kind eq "group"} {
        return [list pins [dict get $::groups $name]]
    }
    set cell $name
    while {1} {
        if {[get_property [get_cells $cell] is_clock_gate]} {
            return [list net [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]]
        }
        set direct [lmap net [dict get $::below $cell] { expr {[lindex [dict get $::paths $net] end] eq $cell ? $net : [continue]} }]
        if {[llength $direct] || ![dict exists $::children $cell] || [dict size [dict get $::children $cell]] != 1} break
        set cell [lindex [dict keys [dict get $::children $cell]] 0]
    }
    return [list pins [list [::clock_report::clock_input [get_cells $name]]]]
}

proc insert_delay {site index} {
    lassign $site kind objects
    set master [lindex $::delay_cells 0]
    if {$kind eq "net"} {
        set driver [get_pins -of_objects $objects -filter "direction == output"]
        set inst [insert_buffer -buffer_cell $master -net $objects -buffer_name clkdly_$index -net_name clknet_dly_$index]
        set place [pin_place $driver]
    } else {
        set inst [insert_buffer -buffer_cell $master -load_pins $objects -buffer_name clkdly_$index \
                      -net_name clknet_dly_$index]
        set place [pin_place [lindex $objects 0]]
    }
    set name [get_full_name $inst]
    set odb_inst [[ord::get_db_block] findInst $name]
    set output [[$odb_inst findITerm Y] getNet]
    $output setSigType CLOCK
    return [list $name $place]
}

# Lift at SS and FF of the earliest and the latest register of a branch
proc lift {probes before} {
    lassign $probes early late
    lassign $before early_ss early_ff late_ss late_ff
    list [expr {[midway $early func_ss] - $early_ss}] [expr {[midway $early func_ff] - $early_ff}] \
         [expr {[midway $late func_ss] - $late_ss}] [expr {[midway $late func_ff] - $late_ff}]
}

# The smallest lift of a delay that reaches the window's start at both
# corners and keeps the branch inside the window and under its launch cap,
# as {master early_ss early_ff}, or an empty list
proc best_delay {inst name probes before need_ss need_ff room_ss room_ff cap} {
    set choice {}
    foreach master $::delay_cells {
        replace_cell [get_cells $inst] [get_lib_cells */$master]
        lassign [lift $probes $before] early_ss early_ff late_ss late_ff
        puts [format "Clock ECO 3: %s, %s lifts SS %.1f to %.1f, FF %.1f to %.1f ps" $name $master \
                  $early_ss $late_ss $early_ff $late_ff]
        if {$early_ss < $need_ss || $early_ff < $need_ff} continue
        if {$late_ss > $room_ss || $late_ff > $room_ff || $early_ss > $cap} continue
        if {![llength $choice] || $early_ss < [lindex $choice 1]} {
            set choice [list $master $early_ss $early_ff]
        }
    }
    if {[llength $choice]} {
        replace_cell [get_cells $inst] [get_lib_cells */[lindex $choice 0]]
    }
    return $choice
}

# The branches below a cell that still hold early groups, and the early
# groups hung on it directly
proc parts_of {cell} {
    set parts {}
    foreach net [dict get $::below $cell] {
        if {[lindex [dict get $::paths $net] end] eq $cell && [is_early $net]} {
            lappend parts [list group $net [list $net]]
        }
    }
    if {[dict exists $::children $cell]} {
        foreach child [lsort [dict keys [dict get $::children $cell]]] {
            set nets [dict get $::below $child]
            if {[llength [lmap net $nets { expr {[is_early $net] ? $net : [continue]} }]]} {
                lappend parts [list branch $child $nets]
            }
        }
    }
    return $parts
}

set channel [open $reports/7_eco3_plan.txt w]
puts $channel [format "%-3s %-6s %-52s %5s %5s %7s %7s %7s %7s %7s %7s  %-42s %6s %6s %s" \
                   n kind branch regs early need_ss room_ss need_ff room_ff launch cap cells lift_ss lift_ff status]
set index 0
set inserted {}
set short {}
set places {}
set delayed {}
set work $plan
while {[llength $work]} {
    set work [lassign $work entry]
    lassign $entry kind name nets
    lassign [branch_figures $nets] count early min_ss max_ss min_ff max_ff
    set need_ss [expr {max($start_ss - $min_ss, 0.0)}]
    set need_ff [expr {max($start_ff - $min_ff, 0.0)}]
    set room_ss [expr {$end_ss - $max_ss}]
    set room_ff [expr {$end_ff - $max_ff}]
    lassign [launch_slack $nets] slack launch_from launch_to
    set cap [expr {min($room_ss, $slack - $launch_margin)}]

    # Earliest and latest register, as probes of the lift
    set early_pin {}
    set late_pin {}
    foreach net $nets {
        foreach pin [dict get $groups $net] {
            set value [midway $pin func_ss]
            if {![llength $early_pin] || $value < [lindex $early_pin 1]} { set early_pin [list $pin $value] }
            if {![llength $late_pin] || $value > [lindex $late_pin 1]} { set late_pin [list $pin $value] }
        }
    }
    set probes [list [lindex $early_pin 0] [lindex $late_pin 0]]
    set before [list [lindex $early_pin 1] [midway [lindex $probes 0] func_ff] \
                    [lindex $late_pin 1] [midway [lindex $probes 1] func_ff]]

    # One cell, else two: for each first cell that stays in the window, from
    # the smallest lift up, the second cell with the smallest lift that then
    # reaches the start
    lassign [insert_delay [delay_site $kind $name] $index] inst place
    set cells [list $inst]
    set choice [best_delay $inst $name $probes $before $need_ss $need_ff $room_ss $room_ff $cap]
    if {![llength $choice]} {
        set firsts {}
        foreach master $delay_cells {
            replace_cell [get_cells $inst] [get_lib_cells */$master]
            lassign [lift $probes $before] early_ss early_ff late_ss late_ff
            if {$late_ss > $room_ss || $late_ff > $room_ff || $early_ss > $cap} continue
            lappend firsts [list $master $early_ss]
        }
        foreach first [lsort -real -index 1 $firsts] {
            replace_cell [get_cells $inst] [get_lib_cells */[lindex $first 0]]
            set input [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
            lassign [insert_delay [list pins [list $input]] ${index}_1] second -
            set choice [best_delay $second $name $probes $before $need_ss $need_ff $room_ss $room_ff $cap]
            if {[llength $choice]} {
                lappend cells $second
                set choice [list "[lindex $first 0] [lindex $choice 0]" {*}[lrange $choice 1 end]]
                break
            }
            remove_buffers [list $second]
        }
    }

    if {![llength $choice]} {
        foreach cell [lreverse $cells] {
            remove_buffers [list $cell]
        }
        set parts [expr {$kind eq "branch" ? [parts_of $name] : {}}]
        if {[llength $parts]} {
            set status "no delay fits, [llength $parts] parts below taken instead"
            set work [concat $parts $work]
        } else {
            set status "not lifted: no delay fits"
            lappend short [list $name $need_ss $cap $launch_from $launch_to]
        }
        set choice [list - 0.0 0.0]
    } else {
        foreach cell $cells {
            lappend inserted $cell
            lappend places $cell $place
        }
        foreach net $nets {
            dict set delayed $net 1
        }
        set status "delayed by [join $cells {, }]"
        incr index
    }
    puts $channel [format "%-3d %-6s %-52s %5d %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %-42s %6.1f %6.1f %s" \
                       $index $kind $name $count $early $need_ss $room_ss $need_ff $room_ff \
                       $slack $cap {*}$choice $status]
}
close $channel

# ---------------------------------------------------------------------------
# Arrivals after the delays
# ---------------------------------------------------------------------------

set ports_after [port_arrivals]
write_groups $reports/7_eco3_groups_delayed.txt \
    "core_clk register groups by leaf net with the delays, before routing, midway arrivals in ps"
set channel [open $reports/7_eco3.rpt w]
puts $channel "Clock ECO 3 on [file normalize $start]: delays timed with the start's extraction, new nets unrouted"
puts $channel [format "Window:                 SS %.1f to %.1f ps, FF %.1f to %.1f ps" $start_ss $end_ss $start_ff $end_ff]
puts $channel [format "Delays:                 %d branches first planned, %d cells inserted, %d branches not lifted" [llength $plan] [llength $inserted] [llength $short]]
puts $channel [format "Skew at the flops:      SS %.1f to %.1f ps, FF %.1f to %.1f ps" \
                   $spread_ss_before [spread func_ss] $spread_ff_before [spread func_ff]]
puts $channel [format "Mean arrival:           SS %.1f to %.1f ps, FF %.1f to %.1f ps" \
                   $mean_ss_before [mean_arrival func_ss] $mean_ff_before [mean_arrival func_ff]]
set others 0.0
foreach net [dict keys $groups] {
    if {[dict exists $delayed $net]} continue
    lassign [dict get $figures $net] - mean_ss - - mean_ff
    lassign [group_figures [dict get $groups $net]] - now_ss - - now_ff
    set others [expr {max($others, abs($now_ss - $mean_ss), abs($now_ff - $mean_ff))}]
}
puts $channel [format "Groups not delayed:     moved by %.1f ps at most" $others]
puts $channel ""
puts $channel "Port registers by interface, before and after (count, SS min mean max, FF min mean max)"
dict for {prefix before} $ports_before {
    puts $channel [format "  %-5s %5d  before %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f" $prefix {*}$before]
    puts $channel [format "  %-5s %5s  after  %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f" $prefix "" \
                       {*}[lrange [dict get $ports_after $prefix] 1 end]]
}
foreach entry $short {
    puts $channel [format "Not lifted: %s needs %.1f ps, launch slack less the margin %.1f ps (%s to %s)" {*}$entry]
}

# ---------------------------------------------------------------------------
# Trial without data repair
# ---------------------------------------------------------------------------

# Endpoints under the margins with the delays alone, on the start's
# extraction. The routing stage counts them again on its own.
# The routing stage's margins
set hold_margin  10.0
set setup_margin 10.0
proc endpoints_under {delay scene margin} {
    set count 0
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $margin -scenes $scene] {
        incr count
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    list $count [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

puts $channel ""
puts $channel "Trial on the delayed database, no data repair"
foreach {label delay scene margin} [list "setup at SS" max func_ss $setup_margin "hold at FF" min func_ff $hold_margin \
                                        "setup at SS, shift" max shift_ss $setup_margin "hold at FF, shift" min shift_ff $hold_margin] {
    lassign [endpoints_under $delay $scene $margin] count worst
    puts $channel [format "  %-20s %6d endpoints under %.0f ps, worst %s ps" $label $count $margin $worst]
}
report_scene_slacks $channel "  Slack by scene"


# ---------------------------------------------------------------------------
# Delayed database
# ---------------------------------------------------------------------------

# Cells are placed only now: a placed cell drops the extracted parasitics of
# its nets in this session, which would upset the figures above
foreach {cell place} $places {
    place_in_fill [$block findInst $cell] $place
}
puts $channel "Fill removed:           $fill_removed"
check_placement
write_db $build/7_1_clock.odb
close $channel

set channel [open $reports/7_eco3.rpt]
puts [read $channel]
close $channel
