# ===========================================================================
# views_abstract_check.tcl -- LEF abstract against the final layout
# ===========================================================================

# Exits 1 on a miss
set build   $::env(FLOW_BUILD)
set views   $build/views
set signal_layers {M4 M5 M6 M7}
set grid_layers   {M8 M9}

read_db $build/6_final.odb
set block [ord::get_db_block]
set top   [$block getName]
read_lef -library $views/$top.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[$lib getName] eq [file rootname [file tail $views/$top.lef]]} {
        set master [$lib findMaster $top]
    }
}
if {$master eq "" || $master eq "NULL"} {
    error "$views/$top.lef holds no macro $top"
}

proc shape {box} {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set faults {}
set lines [list "LEF abstract $views/$top.lef against $build/6_final.odb" ""]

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
foreach layer_name $grid_layers {
    if {[dict exists $obstruction_layers $layer_name]} {
        lappend faults "the abstract has obstructions on $layer_name"
    }
}
lappend lines "Obstructions by layer: $obstruction_layers"

# Signal wiring on M8 or M9 would be hidden by the missing obstructions
# there. The decoder gives the layer of each path and of each via's landing.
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
file mkdir $build/reports
set channel [open $build/reports/views_abstract.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $faults] > 0}]
