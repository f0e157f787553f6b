# ===========================================================================
# views_abstract_check.tcl -- LEF abstract against the final layout
# ===========================================================================

# Exits 1 on a miss. VIEW_LEF and VIEW_REPORT name another abstract and
# report, for the bad cases.
set build   $::env(FLOW_BUILD)
set views   $build/views
set signal_layers {M4 M5 M6 M7}
set grid_layers   {M8 M9}

read_db $build/6_final.odb
set block [ord::get_db_block]
set top   [$block getName]
set lef    [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views/$top.lef"}]
set output [expr {[info exists ::env(VIEW_REPORT)] ? $::env(VIEW_REPORT) : "$build/reports/views_abstract.rpt"}]
read_lef -library $lef
set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[$lib getName] eq [file rootname [file tail $lef]]} {
        set master [$lib findMaster $top]
    }
}
if {$master eq "" || $master eq "NULL"} {
    error "$lef holds no macro $top"
}

proc shape {box} {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set faults {}
set lines [list "LEF abstract $lef against $build/6_final.odb" ""]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "size [$master getWidth] x [$master getHeight] differs from the die's [$die dx] x [$die dy]"
}
lappend lines "Size: [$master getWidth] x [$master getHeight] database units"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set abstract_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [shape $box]
        }
    }
    dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
}

set layer_counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $abstract_pins $name]} {
        lappend faults "$name is missing from the abstract"
        continue
    }
    lassign [dict get $abstract_pins $name] direction shapes
    dict unset abstract_pins $name
    if {$direction ne [$bterm getIoType]} {
        lappend faults "$name is $direction in the abstract and [$bterm getIoType] in the layout"
    }
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in $grid_layers} {
                    lappend straps [shape $box]
                }
            }
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend straps [shape $box]
            }
        }
        set expected [lsort -unique $straps]
        foreach layer_name $grid_layers {
            set count [llength [lsearch -all -index 0 $shapes $layer_name]]
            lappend lines "$name: $count pin shapes on $layer_name"
            if {!$count} {
                lappend faults "$name has no pin shape on $layer_name"
            }
        }
    } else {
        set expected {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend expected [shape $box]
            }
        }
        set expected [lsort $expected]
        foreach placed $expected {
            set layer_name [lindex $placed 0]
            dict incr layer_counts $layer_name
            if {$layer_name ni $signal_layers} {
                lappend faults "$name is placed on $layer_name"
            }
        }
    }
    if {$shapes ne $expected} {
        lappend faults "$name: the abstract's shapes {$shapes} differ from the layout's {$expected}"
    }
}
foreach name [dict keys $abstract_pins] {
    lappend faults "$name is in the abstract but not in the layout"
}
lappend lines "Signal pin shapes by layer: $layer_counts"

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------

set obstruction_layers {}
foreach box [$master getObstructions] {
    dict incr obstruction_layers [[$box getTechLayer] getName]
}
lappend lines "Obstructions by layer: $obstruction_layers"

# The chip's router must see the straps as pins and find nothing else of
# M8 and M9 over the block free. An obstruction over a pin shape hides it.
proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Rectangles of the area not covered by the boxes, slab by slab along x
proc uncovered {area boxes} {
    lassign $area left bottom right upper
    set edges [list $left $right]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 > $left && $x0 < $right} { lappend edges $x0 }
        if {$x1 > $left && $x1 < $right} { lappend edges $x1 }
    }
    set edges [lsort -integer -unique $edges]
    set free {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $bx1 >= $x1} { lappend spans [list $by0 $by1] }
        }
        set y $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y} { lappend free [list $x0 $y $x1 [expr {min($y0, $upper)}]] }
            set y [expr {max($y, $y1)}]
            if {$y >= $upper} break
        }
        if {$y < $upper} { lappend free [list $x0 $y $x1 $upper] }
    }
    return $free
}

set outline [list 0 0 [$master getWidth] [$master getHeight]]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach layer_name $grid_layers {
    set pins {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend pins [lrange [shape $box] 1 end]
                }
            }
        }
    }
    set blocked {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend blocked [lrange [shape $box] 1 end]
        }
    }

    set hidden 0
    foreach pin $pins {
        foreach box $blocked {
            if {[overlaps $pin $box]} {
                incr hidden
                break
            }
        }
    }
    if {$hidden} {
        lappend faults "$layer_name: $hidden of [llength $pins] pin shapes lie under an obstruction"
    }

    set free [uncovered $outline [concat $pins $blocked]]
    set area 0.0
    foreach box $free {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
    }

    # Each track of the layout's grid, in either direction, taken along its
    # length over the block, must lie on a pin or an obstruction throughout
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$grid eq "NULL"} {
        error "the layout has no tracks on $layer_name"
    }
    set tracks 0
    set usable 0
    foreach {axis lines_at} [list x [$grid getGridX] y [$grid getGridY]] {
        foreach at $lines_at {
            incr tracks
            set spans {}
            foreach box [concat $pins $blocked] {
                lassign $box x0 y0 x1 y1
                if {$axis eq "x" && $x0 <= $at && $at <= $x1} { lappend spans [list $y0 $y1] }
                if {$axis eq "y" && $y0 <= $at && $at <= $y1} { lappend spans [list $x0 $x1] }
            }
            set reach 0
            foreach span [lsort -integer -index 0 $spans] {
                if {[lindex $span 0] > $reach} break
                set reach [expr {max($reach, [lindex $span 1])}]
            }
            set length [expr {$axis eq "x" ? [$master getHeight] : [$master getWidth]}]
            if {$reach < $length} {
                incr usable
            }
        }
    }
    lappend lines [format "%s: %d pin shapes, %d obstructions, %.3f um2 neither pin nor obstruction, %d of %d tracks usable beside the pins" \
        $layer_name [llength $pins] [llength $blocked] $area $usable $tracks]
    if {[llength $free] || $usable} {
        lappend faults [format "%s: %.3f um2 over the block is neither pin nor obstruction, %d tracks usable, first at %s" \
            $layer_name $area $usable [lmap value [lindex $free 0] { format %.3f [expr {double($value) / $units}] }]]
    }
}

# Signal wiring of the block on M8 or M9 would lie under the obstructions,
# where the chip cannot see it. The decoder gives the layer of each path and
# of each via's landing.
set decoder [odb::dbWireDecoder]
set wired {}
set layer_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code ni $layer_codes} continue
        set layer_name [[$decoder getLayer] getName]
        dict incr wired $layer_name
        if {$layer_name in $grid_layers} {
            lappend faults "net [$net getName] is routed on $layer_name"
        }
    }
}
lappend lines "Signal wiring by layer (paths and via landings): $wired"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

lappend lines ""
if {[llength $faults]} {
    lappend lines "FAIL" {*}$faults
} else {
    lappend lines "PASS"
}
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $faults] > 0}]
