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
# Abstract
# ---------------------------------------------------------------------------

set raw $views/$top.raw.lef
write_abstract_lef $raw

# The writer also lists the M8 and M9 straps as obstructions over the pins,
# which would read as a short to the chip's grid on the same straps. Nothing
# else of the block lies on those layers, so they leave the OBS section.
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set kept {}
set section ""
set dropping 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        set section ""
        set dropping 0
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
        set dropping [expr {$layer_name in $grid_layers}]
    }
    if {!$dropping} {
        lappend kept $line
    }
}
set channel [open $views/$top.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $raw
