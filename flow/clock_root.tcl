# ===========================================================================
# clock_root.tcl -- clock ports buffered beside their pins
# ===========================================================================

# Sourced by the tree step once the tree is built, before the clocks are
# related. The tree builder puts a clock's first buffer at the middle of its
# loads. In the compact outline core_clk's lies about 100 um from the pin,
# and the port's own driver gave 63.4 ps at its input at TT, over the 60 ps
# bar. A tree buffer beside the pin drives that wire instead; it delays every
# register of the clock alike, and the clocks are related after it.
set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_reach [expr {50 * $micron}]

foreach clock [all_clocks] {
    set port  [lindex [get_property $clock sources] 0]
    set bterm [$block findBTerm [get_full_name $port]]
    set box   [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set farthest 0
    foreach iterm [[$bterm getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$farthest <= $root_reach} continue

    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) - 2 * $row_height}]
    set name [get_name $clock]
    insert_buffer -buffer_cell $tree_buffer -net [get_full_name [get_nets -of_objects $port]] \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name ${name}_port_buffer -net_name ${name}_port_buffered
    puts [format "Clock %s: buffer beside its pin, whose farthest load lay %.1f um away" \
              $name [expr {$farthest / double($micron)}]]
}
