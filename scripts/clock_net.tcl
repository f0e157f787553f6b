# ===========================================================================
# clock_net.tcl -- one clock net's driver, loads, slews and branches
# ===========================================================================

source [file dirname [info script]]/layout_reports.tcl
source [file dirname [info script]]/../flow/corners.tcl
set build    $::env(FLOW_BUILD)
set corner   $::env(CLOCK_CORNER)
set net_name $::env(CLOCK_NET)
set report   [open $::env(CLOCK_NET_REPORT) w]

# One scene, so that every path reported is of this corner
read_db $build/6_final.odb
set_mode func
define_scene func_$corner -mode func -liberty [concat $libraries($corner) $srams]
read_spef -corner func_$corner $build/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
set scene func_$corner
set_scene $scene

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc location {cell} {
    set inst [$::block findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    format "(%.1f, %.1f)" [expr {$x / $::micron}] [expr {$y / $::micron}]
}

proc master {cell} {
    get_property [get_lib_cells -of_objects $cell] name
}

# ---------------------------------------------------------------------------
# Path from the port to the driver
# ---------------------------------------------------------------------------

set net    [get_nets $net_name]
set driver [get_pins -of_objects $net -filter "direction == output"]
set driver_cell [get_cells -of_objects $driver]
puts $report "Net $net_name at $corner"
puts $report "  Path from the port:"
foreach cell [::clock_report::path $driver] {
    set in  [::clock_report::clock_input $cell]
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]]
    puts $report [format "    %-40s %-22s %-16s fanout %2d  in %5.1f ps  out %5.1f ps  arrival %6.1f ps" \
              [get_full_name $cell] [master $cell] [location $cell] $fanout \
              [::clock_report::slew $in $scene] [::clock_report::slew $out $scene] \
              [::clock_report::arrival $out $scene]]
}

# ---------------------------------------------------------------------------
# Load and slews
# ---------------------------------------------------------------------------

# Wire length by layer, from the routed shapes' centre lines
set wire [[$block findNet $net_name] getWire]
if {$wire eq "NULL"} {
    error "$net_name has no routed wire"
}
set shapes [odb::dbWireShapeItr]
$shapes begin $wire
set shape [odb::dbShape]
set lengths [dict create]
while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
}
set by_layer {}
foreach layer [lsort [dict keys $lengths]] {
    lappend by_layer [format "%s %.1f" $layer [expr {[dict get $lengths $layer] / $micron}]]
}
puts $report [format "  Wire %.1f um: %s" [expr {[$wire getLength] / $micron}] [join $by_layer ", "]]

with_output_to_variable text { report_net -digits 2 $net_name }
foreach line [split $text "\n"] {
    if {[regexp -nocase {(pin|wire|total) capacitance} $line]} { puts $report "  [string trim $line]" }
}

set driver_slew [::clock_report::slew $driver $scene]
puts $report [format "  Driver %s %s output slew %.1f ps" [get_full_name $driver] [master $driver_cell] $driver_slew]

# Register and macro clock pins below each load
set sinks {}
foreach clock [all_clocks] {
    set sinks [concat $sinks [::clock_report::register_pins $clock]]
}
set sinks [concat $sinks [::clock_report::macro_pins]]
set below [dict create]
foreach sink $sinks {
    foreach cell [::clock_report::path $sink] {
        dict lappend below [get_full_name $cell] $sink
    }
}

puts $report "  Loads:"
foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set slew [::clock_report::slew $pin $scene]
    set name [get_full_name $cell]
    set flops 0
    set macros 0
    set arrivals {}
    if {[dict exists $below $name]} {
        foreach sink [dict get $below $name] {
            if {[::clock_report::is_block [get_cells -of_objects $sink]]} { incr macros } else { incr flops }
            lappend arrivals [::clock_report::arrival $sink $scene]
        }
    }
    lassign [::clock_report::stats $arrivals] count low mean high
    puts $report [format "    %-58s %-20s %-16s slew %5.1f ps (wire +%4.1f)  arrival %6.1f ps  flops %5d  macros %d  sinks %s to %s ps" \
              [get_full_name $pin] [master $cell] [location $cell] $slew [expr {$slew - $driver_slew}] \
              [::clock_report::arrival $pin $scene] $flops $macros \
              [expr {$low eq "-" ? "-" : [format %.1f $low]}] [expr {$high eq "-" ? "-" : [format %.1f $high]}]]
}

# ---------------------------------------------------------------------------
# Macro paths below each load
# ---------------------------------------------------------------------------

# Worst slack of the paths into and out of each macro whose clock comes
# through this net, so that a change of its arrival can be judged
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "-" }
    format %.1f [get_property [lindex $paths 0] slack]
}

puts $report "  Macros below the loads:"
foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $below $name]} continue
    foreach sink [dict get $below $name] {
        set cell [get_cells -of_objects $sink]
        if {![::clock_report::is_block $cell]} continue
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        puts $report [format "    %-36s under %-26s arrival %6.1f ps  in setup %6s hold %6s  out setup %6s hold %6s" \
                  [get_full_name $cell] $name [::clock_report::arrival $sink $scene] \
                  [worst_slack -to $inputs -path_delay max] [worst_slack -to $inputs -path_delay min] \
                  [worst_slack -from $cell -path_delay max] [worst_slack -from $cell -path_delay min]]
    }
}
close $report
