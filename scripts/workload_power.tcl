# ===========================================================================
# workload_power.tcl -- power of one workload from its activity
# ===========================================================================

# ---------------------------------------------------------------------------
# Views of one corner, netlist and parasitics
# ---------------------------------------------------------------------------

foreach path $::env(POWER_LIBERTY) {
    read_liberty $path
}

read_verilog $::env(POWER_NETLIST)
link_design ferret_iser
read_spef $::env(POWER_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ---------------------------------------------------------------------------
# Activity and power
# ---------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_OUT).annotation
report_power > $::env(POWER_OUT).rpt
report_power -digits 6 -format json > $::env(POWER_OUT).json

# Clock gates, which the timer counts in its clock group when their output
# is a clock
set scene [sta::cmd_scene]
set count 0
set clocked 0
set dynamic 0.0
foreach inst [get_cells -quiet -filter "is_clock_gate==1" *] {
    incr count
    set output [get_pins -of_objects $inst -filter "direction==output"]
    if {[llength $output] == 1 && [sta::is_clock $output]} {
        incr clocked
        lassign [sta::instance_power $inst $scene] internal switching
        set dynamic [expr {$dynamic + $internal + $switching}]
    }
}
set handle [open $::env(POWER_OUT).gates w]
puts $handle "gates $count"
puts $handle "clocked $clocked"
puts $handle "dynamic $dynamic"
close $handle

# ---------------------------------------------------------------------------
# Power by master cell, clock cells apart
# ---------------------------------------------------------------------------

set totals [dict create]
foreach inst [get_cells *] {
    set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
    set clock [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
        if {![sta::is_clock $pin]} {
            set clock 0
        }
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set key "[get_property $inst ref_name] $clock"
    if {[dict exists $totals $key]} {
        lassign [dict get $totals $key] number sum_internal sum_switching sum_leakage
    } else {
        lassign {0 0.0 0.0 0.0} number sum_internal sum_switching sum_leakage
    }
    dict set totals $key [list [expr {$number + 1}] [expr {$sum_internal + $internal}] \
                              [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
}
set handle [open $::env(POWER_OUT).cells w]
dict for {key values} $totals {
    puts $handle "$key $values"
}
close $handle
