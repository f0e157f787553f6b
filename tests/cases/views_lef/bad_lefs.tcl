# ===========================================================================
# bad_lefs.tcl -- abstracts with a pin or the outline altered
# ===========================================================================

# tclsh bad_lefs.tcl ABSTRACT FOLDER writes altered copies of ABSTRACT into
# FOLDER, one a case, each named after its case
lassign $argv source folder

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# ---------------------------------------------------------------------------
# Pins and outline of the source
# ---------------------------------------------------------------------------

# {name first last}, line indices of each PIN block
set blocks {}
set open_pin ""
set index 0
set size_index -1
foreach line $lines {
    if {$open_pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
        set open_pin $name
        set first $index
    } elseif {$open_pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $open_pin} {
        lappend blocks [list $open_pin $first $index]
        set open_pin ""
    } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set size_index $index
    }
    incr index
}
if {$size_index < 0} {
    error "$source has no SIZE"
}
if {[llength $blocks] < 2} {
    error "$source has fewer than two pins"
}

# First signal pin with one LAYER and one RECT
set chosen ""
foreach block $blocks {
    lassign $block name first last
    set body [lrange $lines $first $last]
    set layers [lsearch -all -regexp $body {^\s*LAYER\s}]
    set rects  [lsearch -all -regexp $body {^\s*RECT\s}]
    if {[lsearch -regexp $body {^\s*USE\s+SIGNAL\s*;}] >= 0 && [llength $layers] == 1 && [llength $rects] == 1} {
        set chosen $block
        set layer_index [expr {$first + [lindex $layers 0]}]
        set rect_index  [expr {$first + [lindex $rects 0]}]
        break
    }
}
if {$chosen eq ""} {
    error "$source has no signal pin with a single shape"
}
lassign $chosen pin_name pin_first pin_last

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

proc write_case {case kept} {
    set channel [open [file join $::folder $case.lef] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}

# Moved 1 um along the edge that the pin touches
if {![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} [lindex $lines $rect_index] -> head x0 y0 x1 y1 tail]} {
    error "cannot read [lindex $lines $rect_index]"
}
if {$y0 == 0 || $y1 == $height} {
    set x0 [expr {$x0 + 1.0}]
    set x1 [expr {$x1 + 1.0}]
} else {
    set y0 [expr {$y0 + 1.0}]
    set y1 [expr {$y1 + 1.0}]
}
write_case moved_pin [lreplace $lines $rect_index $rect_index "$head$x0 $y0 $x1 $y1$tail"]

# On the next layer of the same direction
set other_layers {M4 M6 M5 M7 M6 M4 M7 M5}
if {![regexp {^(\s*LAYER\s+)(\S+)(\s*;.*)$} [lindex $lines $layer_index] -> head layer tail]
        || ![dict exists $other_layers $layer]} {
    error "$pin_name is on no layer of [dict keys $other_layers]"
}
write_case other_layer [lreplace $lines $layer_index $layer_index "$head[dict get $other_layers $layer]$tail"]

# Left out
write_case missing_pin [lreplace $lines $pin_first $pin_last]

# First two pins in the other order
lassign [lindex $blocks 0] - first_start first_end
lassign [lindex $blocks 1] - second_start second_end
if {$second_start != $first_end + 1} {
    error "the first two pins of $source are not adjacent"
}
write_case swapped_pins [concat \
    [lrange $lines 0 [expr {$first_start - 1}]] \
    [lrange $lines $second_start $second_end] \
    [lrange $lines $first_start $first_end] \
    [lrange $lines [expr {$second_end + 1}] end]]

# One site wider
set wider [format %.3f [expr {$width + 0.054}]]
write_case changed_size [lreplace $lines $size_index $size_index "  SIZE $wider BY $height ;"]

# Origin one site to the right; a file without ORIGIN has it at 0 0
set origin_index [lsearch -regexp $lines {^\s*ORIGIN\s}]
if {$origin_index < 0} {
    write_case moved_origin [linsert $lines $size_index "  ORIGIN 0.054 0 ;"]
} elseif {[regexp {^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;} [lindex $lines $origin_index] -> x y]} {
    set x [format %.3f [expr {$x + 0.054}]]
    write_case moved_origin [lreplace $lines $origin_index $origin_index "  ORIGIN $x $y ;"]
} else {
    error "cannot read [lindex $lines $origin_index]"
}
puts "bad_lefs.tcl: pin $pin_name altered in moved_pin, other_layer and missing_pin"
