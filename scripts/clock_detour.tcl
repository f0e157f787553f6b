# ===========================================================================
# clock_detour.tcl -- tree buffers placed away from their parent
# ===========================================================================

# A tree buffer belongs between its parent's driver and its own loads. A
# load that lies nearer the parent's driver than its own driver is reached
# by a wire that runs out to the buffer and back: its detour is the
# Manhattan distance from the buffer less that from the parent's driver.
# Release 1.1's clkbuf_leaf_1_core_clk sat 55 um west of its parent, and
# two of its loads lay beside the parent.

set build $::env(FLOW_BUILD)
# Release 1.1's buffer sent loads 52.2 um out of the way; release 1.2's tree
# sends none further than 42.7 um. CLOCK_DETOUR_LIMIT gives the bad case its
# own limit.
set limit [expr {[info exists ::env(CLOCK_DETOUR_LIMIT)] ? $::env(CLOCK_DETOUR_LIMIT) : 45.0}]

read_db $build/6_final.odb
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc detour_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc detour_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set rows {}
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue

    # The parent's driver: the driver of this buffer's input net
    set parent ""
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set parent [$other getInst] }
        }
    }
    if {$parent eq ""} continue
    incr count

    set here [detour_centre $driver]
    set from [detour_centre $parent]
    foreach iterm $loads {
        set there  [detour_centre [$iterm getInst]]
        set detour [expr {([detour_distance $here $there] - [detour_distance $from $there]) / $micron}]
        lappend rows [list $detour [$driver getName] [$parent getName] \
                          "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}

if {$count == 0} {
    puts "FAIL  clock detour: no tree buffer found"
    exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 4] {
    lassign $row detour name parent load
    puts [format "  %6.1f um  %s from %s, load %s" $detour $name $parent $load]
}
set buffers {}
foreach row $rows {
    if {[lindex $row 0] > $limit} { dict set buffers [lindex $row 1] 1 }
}
set over [dict size $buffers]
if {$over > 0} {
    puts [format "FAIL  clock detour: %d of %d tree buffers reach a load over %.0f um out of the way" $over $count $limit]
    exit 1
}
puts [format "PASS  clock detour: %d tree buffers, worst load %.1f um out of the way, limit %.0f um" \
          $count [lindex $rows 0 0] $limit]
