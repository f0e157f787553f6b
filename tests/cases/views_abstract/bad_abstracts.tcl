# ===========================================================================
# bad_abstracts.tcl -- abstracts with the grid layers left open or covered
# ===========================================================================

# tclsh bad_abstracts.tcl ABSTRACT FOLDER writes two copies of ABSTRACT:
# open_grid.lef without obstructions on M8 and M9, as release 1.0 had it,
# and covered_straps.lef with one obstruction over the whole die on each,
# which hides the strap pins.
lassign $argv source folder
set grid_layers {M8 M9}

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set size ""
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set size [list $width $height]
        break
    }
}
if {$size eq ""} {
    error "$source has no SIZE"
}
lassign $size width height

foreach case {open_grid covered_straps} {
    set kept {}
    set section ""
    set dropping 0
    set found 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
            if {$case eq "covered_straps"} {
                foreach layer_name $grid_layers {
                    lappend kept "    LAYER $layer_name ;" "     RECT  0 0 $width $height ;"
                }
            }
            set section ""
            set dropping 0
        } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
            set dropping [expr {$layer_name in $grid_layers}]
            incr found $dropping
        }
        if {!$dropping} {
            lappend kept $line
        }
    }
    if {$found != [llength $grid_layers]} {
        error "$source has obstructions on $found of the layers $grid_layers"
    }
    set channel [open [file join $folder $case.lef] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
