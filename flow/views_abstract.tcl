# ===========================================================================
# views_abstract.tcl -- LEF abstract with the supply straps as pins
# ===========================================================================

set build $::env(FLOW_BUILD)
set views $build/views
file mkdir $views

read_db $build/6_final.odb
set block [ord::get_db_block]
set top   [$block getName]

# ---------------------------------------------------------------------------
# Supply pins on the chip's grid layers
# ---------------------------------------------------------------------------

# The power grid makes pins of its M9 straps only. Every M8 and M9 strap of
# VDD and VSS becomes a pin shape here, so that the chip's grid can meet the
# block on either layer. The database is not written back.
set grid_layers {M8 M9}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        error "supply net [$net getName] has no pin"
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set placed [list [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }
    foreach layer_name $grid_layers {
        set bpin ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getName] ne $layer_name} continue
                set shape [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[dict exists $placed $shape]} continue
                if {$bpin eq ""} {
                    set bpin [odb::dbBPin_create $bterm]
                    $bpin setPlacementStatus FIRM
                }
                odb::dbBox_create $bpin $layer {*}[lrange $shape 1 end]
                dict set placed $shape 1
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Grid layers blocked outside the straps
# ---------------------------------------------------------------------------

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

# The chip routes no signal over the block on M8 and M9, which carry its
# grid. Those layers are obstructed over the whole die except on the strap
# pin shapes, because an obstruction over a pin would also hide the pin from
# the chip's router.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set obstructions {}
foreach layer_name $grid_layers {
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    lappend obstructions "    LAYER $layer_name ;"
    foreach box [uncovered $die_box $pins] {
        set corners [lmap value $box { format %.3f [expr {double($value) / $units}] }]
        lappend obstructions "     RECT  [join $corners { }] ;"
    }
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

set raw $views/$top.raw.lef
write_abstract_lef $raw

# The writer puts the M8 and M9 straps into the OBS section as well, over
# the pins. Its entries on those layers are replaced by the ones above.
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set kept {}
set section ""
set dropping 0
set added 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        lappend kept {*}$obstructions
        set added 1
        set section ""
        set dropping 0
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
        set dropping [expr {$layer_name in $grid_layers}]
    }
    if {!$dropping} {
        lappend kept $line
    }
}
if {!$added} {
    error "$raw has no OBS section"
}
set channel [open $views/$top.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $raw
