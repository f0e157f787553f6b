# ===========================================================================
# layout_reports.tcl -- slack, threshold voltage and clock tables
# ===========================================================================

# Sourced by the layout stages and the final clock report, in a session that
# has the layout, the scenes, the SDC and parasitics loaded. Times are in the
# session's unit (ps for this kit).

# ---------------------------------------------------------------------------
# Slack and cells
# ---------------------------------------------------------------------------

proc report_scene_slacks {channel title} {
    puts $channel $title
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        puts $channel [format "  %-8s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    puts $channel [format "  slew violations %d, capacitance violations %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Logic cells by threshold voltage; the specification limits the SLVT share
proc report_threshold_voltages {channel} {
    set count {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} { dict incr count $flavor }
    }
    set total [tcl::mathop::+ {*}[dict values $count]]
    puts $channel [format "Cells by threshold voltage: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" \
        [dict get $count R] [dict get $count L] [dict get $count SL] [expr {100.0 * [dict get $count SL] / $total}]]
}

namespace eval ::clock_report {
    variable interfaces {rx wr tc rs cq cs axil scan}
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Rising-edge latency at a clock pin, midway between early and late, or ""
proc ::clock_report::arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Largest rise or fall slew at a pin
proc ::clock_report::slew {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene $pin }
    set worst ""
    foreach {-> value} [regexp -all -inline {:([0-9.]+)} $text] {
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    return $worst
}

proc ::clock_report::stats {values} {
    if {![llength $values]} { return {0 - - - -} }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
                [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# The clock pin of a gate, or the one input of a buffer or inverter
proc ::clock_report::clock_input {cell} {
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    foreach pin $inputs {
        if {[get_property $pin is_clock]} { return $pin }
    }
    return [lindex $inputs 0]
}

# Block cells (the SRAMs) by either property that marks them
proc ::clock_report::is_block {cell} {
    expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
}

# Clock cells from the port down to the pin's driver, nearest the port first
proc ::clock_report::path {pin} {
    set cells {}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set cells [linsert $cells 0 $cell]
        set pin [clock_input $cell]
    }
    return $cells
}

# The first clock gate below the port heads the branch; "" for none
proc ::clock_report::branch {pin} {
    foreach cell [path $pin] {
        if {[get_property $cell is_clock_gate]} { return $cell }
    }
    return ""
}

# Register clock pins of a clock: no macros, clock gates or dividers
proc ::clock_report::register_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[is_block $cell] || [get_property $cell is_clock_gate]} continue
        set drives_clock 0
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[get_property $out is_clock]} { set drives_clock 1 }
        }
        if {!$drives_clock} { lappend pins $pin }
    }
    return $pins
}

# Input pins of the tree's buffers, inverters and gates that a clock reaches
proc ::clock_report::network_pins {clock} {
    set pins {}
    foreach cell [get_cells *] {
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]
            && ![get_property $cell is_clock_gate]} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {$clock in [lmap c [get_property $pin clocks] { get_name $c }]} { lappend pins $pin }
        }
    }
    return $pins
}

proc ::clock_report::macro_pins {} {
    set pins {}
    foreach cell [get_cells *] {
        if {![is_block $cell]} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

# Registers at the inside end of an interface's port paths, by clock pin
proc ::clock_report::port_register_pins {prefix} {
    set cells {}
    set inputs {}
    set outputs {}
    foreach port [get_ports -quiet "${prefix}_*"] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            set cell [get_cells -of_objects $pin]
            dict set cells [get_full_name $cell] $cell
        }
    }
    if {[llength $outputs]} {
        foreach cell [get_fanin -to $outputs -startpoints_only -flat -only_cells] {
            dict set cells [get_full_name $cell] $cell
        }
    }
    set pins {}
    foreach cell [dict values $cells] {
        if {![get_property $cell is_sequential] || [is_block $cell]} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

proc ::clock_report::row {channel label figures} {
    lassign $figures count low mean high spread
    if {$count == 0} {
        puts $channel [format "  %-44s %6d" $label 0]
    } else {
        puts $channel [format "  %-44s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high $spread]
    }
}

proc ::clock_report::header {channel title} {
    puts $channel ""
    puts $channel $title
    puts $channel [format "  %-44s %6s %8s %8s %8s %8s" "" count min mean max spread]
}

# Writes the tables for each scene and returns the worst port-register offset
# from the clock's mean as {scene clock interface offset}
proc ::clock_report::write {file scenes} {
    set channel [open $file w]
    set worst {}
    foreach scene $scenes {
        set_scene $scene
        foreach clock [lmap c [all_clocks] { get_name $c }] {
            set registers [register_pins $clock]
            if {![llength $registers]} continue
            set latency {}
            foreach pin $registers {
                set value [arrival $pin $scene]
                if {$value ne ""} { dict set latency $pin $value }
            }
            set all [stats [dict values $latency]]
            set mean [lindex $all 2]
            puts $channel "Clock $clock, scene $scene"
            puts $channel [string repeat = 78]

            header $channel "Registers"
            row $channel "all" $all

            set branch_of {}
            set gate_of {}
            dict for {pin value} $latency {
                set gate [branch $pin]
                set name [expr {$gate eq "" ? "(ungated)" : [get_full_name $gate]}]
                dict lappend branch_of $name $value
                dict set gate_of $name $gate
            }
            header $channel "Branches (insertion at the gate's clock pin in brackets)"
            foreach name [lsort [dict keys $branch_of]] {
                set label $name
                if {$name ne "(ungated)"} {
                    set label [format "%s (%.1f)" $name [arrival [clock_input [dict get $gate_of $name]] $scene]]
                }
                row $channel $label [stats [dict get $branch_of $name]]
            }

            header $channel "Port registers by interface (offset: largest distance from the mean of all registers)"
            set branches_of {}
            foreach prefix $::clock_report::interfaces {
                set values {}
                foreach pin [port_register_pins $prefix] {
                    if {![dict exists $latency $pin]} continue
                    lappend values [dict get $latency $pin]
                    set gate [branch $pin]
                    dict set branches_of $prefix [expr {$gate eq "" ? "(ungated)" : [get_full_name $gate]}] 1
                }
                if {![llength $values]} continue
                set offset [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
                row $channel [format "%-8s offset %6.1f" $prefix $offset] [stats $values]
                if {![llength $worst] || $offset > [lindex $worst 3]} {
                    set worst [list $scene $clock $prefix $offset]
                }
            }
            puts $channel "  Branches of the port registers:"
            dict for {prefix names} $branches_of {
                puts $channel [format "    %-8s %s" $prefix [join [lsort [dict keys $names]] ", "]]
            }

            set macros {}
            foreach pin [macro_pins] {
                set value [arrival $pin $scene]
                if {$value ne "" && $clock in [lmap c [get_property $pin clocks] { get_name $c }]} {
                    lappend macros $pin $value
                }
            }
            if {[llength $macros]} {
                header $channel "Macro clock pins (offset from the register mean)"
                foreach {pin value} $macros {
                    puts $channel [format "  %-44s %6s %8.1f   offset %6.1f" [get_full_name $pin] "" $value [expr {$value - $mean}]]
                }
            }

            set slews [lmap pin [dict keys $latency] { slew $pin $scene }]
            set tree_slews [lmap pin [network_pins $clock] { slew $pin $scene }]
            puts $channel ""
            puts $channel [format "Largest slew at a register clock pin: %.1f" [tcl::mathfunc::max {*}$slews]]
            if {[llength $tree_slews]} {
                puts $channel [format "Largest slew at a pin of the tree's cells: %.1f (%d pins)" \
                                   [tcl::mathfunc::max {*}$tree_slews] [llength $tree_slews]]
            }
            puts $channel ""
        }
    }
    close $channel
    return $worst
}
