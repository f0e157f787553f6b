# ===========================================================================
# bad_lefs_derivative.tcl -- altered and scaled abstracts for the derivative
# ===========================================================================

# tclsh bad_lefs_derivative.tcl REFERENCE ABSTRACT FOLDER writes altered
# copies of the derivative's ABSTRACT into FOLDER, one a case, and the good
# case scaled_reference, the REFERENCE's pins moved along their edges into
# the ABSTRACT's outline
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh bad_lefs_derivative.tcl REFERENCE ABSTRACT FOLDER"
    exit 2
}
lassign $argv reference source folder

proc read_lines {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

proc write_case {case kept} {
    set channel [open [file join $::folder $case.lef] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}

# Outline of a file as {left bottom right top} with the SIZE line's index
proc outline {path lines} {
    set size_index [lsearch -regexp $lines {^\s*SIZE\s}]
    if {![regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [lindex $lines $size_index] -> width height]} {
        error "$path has no SIZE"
    }
    set x 0
    set y 0
    set origin_index [lsearch -regexp $lines {^\s*ORIGIN\s}]
    if {$origin_index >= 0 && ![regexp {^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;} [lindex $lines $origin_index] -> x y]} {
        error "cannot read [lindex $lines $origin_index]"
    }
    return [list [list [expr {-$x}] [expr {-$y}] [expr {$width - $x}] [expr {$height - $y}]] $size_index]
}

proc read_rect {line} {
    if {![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        error "cannot read $line"
    }
    return [list $head $x0 $y0 $x1 $y1 $tail]
}

# Edges that a rectangle touches
proc touched {x0 y0 x1 y1 bounds} {
    lassign $bounds left bottom right top
    set edges {}
    if {$x0 <= $left} {
        lappend edges west
    }
    if {$x1 >= $right} {
        lappend edges east
    }
    if {$y1 >= $top} {
        lappend edges north
    }
    if {$y0 <= $bottom} {
        lappend edges south
    }
    return $edges
}

# ---------------------------------------------------------------------------
# Pins of the derivative's abstract
# ---------------------------------------------------------------------------

set lines [read_lines $source]
lassign [outline $source $lines] bounds
lassign $bounds left bottom right top

# {name first last}, line indices of each PIN block
set blocks {}
set open_pin ""
set index 0
foreach line $lines {
    if {$open_pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
        set open_pin $name
        set first $index
    } elseif {$open_pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $open_pin} {
        lappend blocks [list $open_pin $first $index]
        set open_pin ""
    }
    incr index
}

# Signal pins with one LAYER and one RECT on exactly one edge, as
# {name first last layer_index rect_index edge place}
set singles {}
foreach block $blocks {
    lassign $block name first last
    set body [lrange $lines $first $last]
    set layers [lsearch -all -regexp $body {^\s*LAYER\s}]
    set rects  [lsearch -all -regexp $body {^\s*RECT\s}]
    if {[lsearch -regexp $body {^\s*USE\s+SIGNAL\s*;}] < 0 || [llength $layers] != 1 || [llength $rects] != 1} {
        continue
    }
    set rect_index [expr {$first + [lindex $rects 0]}]
    lassign [read_rect [lindex $lines $rect_index]] - x0 y0 x1 y1
    set edges [touched $x0 $y0 $x1 $y1 $bounds]
    if {[llength $edges] != 1} {
        continue
    }
    set place [expr {$edges in {west east} ? $y0 + $y1 : $x0 + $x1}]
    lappend singles [list $name $first $last [expr {$first + [lindex $layers 0]}] $rect_index $edges $place]
}
if {[llength $singles] < 2} {
    error "$source has fewer than two signal pins with a single shape on one edge"
}
lassign [lindex $singles 0] pin_name pin_first pin_last layer_index rect_index pin_edge

# ---------------------------------------------------------------------------
# Bad cases
# ---------------------------------------------------------------------------

# Mirrored onto the opposite edge, at the same place along it
lassign [read_rect [lindex $lines $rect_index]] head x0 y0 x1 y1 tail
if {$pin_edge in {west east}} {
    lassign [list [expr {$left + $right - $x1}] [expr {$left + $right - $x0}]] x0 x1
} else {
    lassign [list [expr {$bottom + $top - $y1}] [expr {$bottom + $top - $y0}]] y0 y1
}
set moved [format "%s%.3f %.3f %.3f %.3f%s" $head $x0 $y0 $x1 $y1 $tail]
write_case other_edge [lreplace $lines $rect_index $rect_index $moved]

# The first two pins of one layer along the edge trade places
set along [lsort -real -index 6 [lsearch -all -inline -index 5 $singles $pin_edge]]
set first_pin [lindex $along 0]
set first_layer [string trim [lindex $lines [lindex $first_pin 3]]]
set second_pin ""
foreach single [lrange $along 1 end] {
    if {[string trim [lindex $lines [lindex $single 3]]] eq $first_layer} {
        set second_pin $single
        break
    }
}
if {$second_pin eq ""} {
    error "$source has no two pins on one layer of the $pin_edge edge"
}
set first_rect  [lindex $first_pin 4]
set second_rect [lindex $second_pin 4]
set swapped [lreplace $lines $first_rect $first_rect [lindex $lines $second_rect]]
write_case swapped_along_edge [lreplace $swapped $second_rect $second_rect [lindex $lines $first_rect]]

# On the next layer of the same direction
set other_layers {M4 M6 M5 M7 M6 M4 M7 M5}
if {![regexp {^(\s*LAYER\s+)(\S+)(\s*;.*)$} [lindex $lines $layer_index] -> head layer tail]
        || ![dict exists $other_layers $layer]} {
    error "$pin_name is on no layer of [dict keys $other_layers]"
}
write_case changed_layer [lreplace $lines $layer_index $layer_index "$head[dict get $other_layers $layer]$tail"]

# Left out
write_case dropped_pin [lreplace $lines $pin_first $pin_last]

# ---------------------------------------------------------------------------
# Good case
# ---------------------------------------------------------------------------

# Each reference shape on an edge keeps its depth and length and moves
# along the edge in proportion. Shapes inside the outline, such as the
# grid's straps and obstructions, are scaled whole.
set reference_lines [read_lines $reference]
lassign [outline $reference $reference_lines] old_bounds size_index
lassign $old_bounds old_left old_bottom old_right old_top
set x_scale [expr {double($right - $left) / ($old_right - $old_left)}]
set y_scale [expr {double($top - $bottom) / ($old_top - $old_bottom)}]
set x_shift [expr {($right - $left) - ($old_right - $old_left)}]
set y_shift [expr {($top - $bottom) - ($old_top - $old_bottom)}]

proc stretch {value bound scale} {
    expr {$bound + ($value - $bound) * $scale}
}

proc scale_axis {low high low_bound high_bound shift scale other_touched} {
    set touches_low  [expr {$low <= $low_bound}]
    set touches_high [expr {$high >= $high_bound}]
    if {$touches_low && $touches_high} {
        return [list $low [expr {$high + $shift}]]
    } elseif {$touches_high} {
        return [list [expr {$low + $shift}] [expr {$high + $shift}]]
    } elseif {$touches_low} {
        return [list $low $high]
    } elseif {$other_touched} {
        set centre [expr {$low_bound + (($low + $high) / 2.0 - $low_bound) * $scale}]
        set half [expr {($high - $low) / 2.0}]
        return [list [expr {$centre - $half}] [expr {$centre + $half}]]
    }
    return [list [stretch $low $low_bound $scale] [stretch $high $low_bound $scale]]
}

set scaled {}
set in_obstruction 0
foreach line $reference_lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {[regexp {^\s*POLYGON\s} $line]} {
        error "$reference: cannot scale [string trim $line]"
    } elseif {[regexp {^\s*RECT\s} $line]} {
        lassign [read_rect $line] head x0 y0 x1 y1 tail
        if {$in_obstruction} {
            set x0 [stretch $x0 $old_left $x_scale]
            set x1 [stretch $x1 $old_left $x_scale]
            set y0 [stretch $y0 $old_bottom $y_scale]
            set y1 [stretch $y1 $old_bottom $y_scale]
        } else {
            set edges [touched $x0 $y0 $x1 $y1 $old_bounds]
            set on_x [expr {"west" in $edges || "east" in $edges}]
            set on_y [expr {"north" in $edges || "south" in $edges}]
            lassign [scale_axis $x0 $x1 $old_left $old_right $x_shift $x_scale $on_y] x0 x1
            lassign [scale_axis $y0 $y1 $old_bottom $old_top $y_shift $y_scale $on_x] y0 y1
        }
        set line [format "%s%.3f %.3f %.3f %.3f%s" $head $x0 $y0 $x1 $y1 $tail]
    }
    lappend scaled $line
}
set width  [format %.3f [expr {$right - $left}]]
set height [format %.3f [expr {$top - $bottom}]]
write_case scaled_reference [lreplace $scaled $size_index $size_index "  SIZE $width BY $height ;"]

puts "bad_lefs_derivative.tcl: pin $pin_name altered in other_edge, changed_layer and dropped_pin,\
    [lindex $first_pin 0] and [lindex $second_pin 0] swapped along the $pin_edge edge"
