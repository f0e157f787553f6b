# ===========================================================================
# clock_detour_repair.tcl -- tree buffers moved toward their parent
# ===========================================================================

# Sourced by the tree step once the tree is built. The tree builder puts a
# buffer at the middle of its loads, so a load that lies beside the buffer's
# parent is reached by a wire that runs out to the buffer and back. Such a
# buffer is moved along the line to its parent's driver until no load lies
# more than 40 um out of its way, 5 um inside the detour limit, or until it
# has moved 20 um. The later legalization puts it on a site, and the repair
# that follows times the moved nets.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set aim    [expr {40.0 * $micron}]
set reach  [expr {20.0 * $micron}]
set step   [expr {1.0 * $micron}]

proc detour_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc detour_worst {here from places} {
    set worst 0.0
    foreach there $places {
        set detour [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1]) \
                          - abs([lindex $from 0] - [lindex $there 0]) - abs([lindex $from 1] - [lindex $there 1])}]
        set worst [expr {max($worst, $detour)}]
    }
    return $worst
}

set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set places {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend places [detour_centre [$iterm getInst]]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue

    set parent ""
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set parent [$other getInst] }
        }
    }
    if {$parent eq ""} continue

    set here  [detour_centre $driver]
    set from  [detour_centre $parent]
    set worst [detour_worst $here $from $places]
    if {$worst <= $aim} continue

    # Walk toward the parent one micron at a time
    set dx [expr {[lindex $from 0] - [lindex $here 0]}]
    set dy [expr {[lindex $from 1] - [lindex $here 1]}]
    set length [expr {hypot($dx, $dy)}]
    if {$length == 0} continue
    set limit [expr {min($reach, $length)}]
    set best $here
    set best_worst $worst
    for {set distance $step} {$distance <= $limit && $best_worst > $aim} {set distance [expr {$distance + $step}]} {
        set point [list [expr {[lindex $here 0] + $dx * $distance / $length}] \
                        [expr {[lindex $here 1] + $dy * $distance / $length}]]
        set value [detour_worst $point $from $places]
        if {$value < $best_worst} {
            set best $point
            set best_worst $value
        }
    }
    if {$best eq $here} continue

    lassign [$driver getLocation] x y
    $driver setLocation [expr {round($x + [lindex $best 0] - [lindex $here 0])}] \
                        [expr {round($y + [lindex $best 1] - [lindex $here 1])}]
    $driver setPlacementStatus PLACED
    puts [format "Clock detour: %s moved %.1f um toward %s, worst load %.1f um out of the way, was %.1f um" \
              [$driver getName] \
              [expr {(abs([lindex $best 0] - [lindex $here 0]) + abs([lindex $best 1] - [lindex $here 1])) / $micron}] \
              [$parent getName] [expr {$best_worst / $micron}] [expr {$worst / $micron}]]
    incr moved
}
puts "Clock detour: $moved tree buffers moved"
