# ===========================================================================
# views_lef_compare.tcl -- abstract pins and outline against a reference
# ===========================================================================

# tclsh views_lef_compare.tcl REFERENCE ABSTRACT REPORT exits 1 when the
# abstract's macro, outline or pins differ from the reference's, or when
# either file holds a statement that the reader does not know. Obstructions
# and antenna figures belong to each layout and are not compared.
#
# With -derivative the outline may differ. Each pin must then keep its
# direction, use and layers, the edge that its shapes touch in its own
# macro's outline, and its place in the order along that edge. Shapes may
# move along the edge, and the order of PIN statements in the file is free.
set derivative 0
if {[lindex $argv 0] eq "-derivative"} {
    set derivative 1
    set argv [lrange $argv 1 end]
}
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh views_lef_compare.tcl ?-derivative? REFERENCE ABSTRACT REPORT"
    exit 2
}
lassign $argv reference abstract report

# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

proc tokens {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all -line {#.*$} $text "" text
    return [regexp -all -inline {\S+} $text]
}

# Words up to the next semicolon, which is consumed
proc statement {} {
    upvar 1 words words at at path path
    set found {}
    while {$at < [llength $words]} {
        set word [lindex $words $at]
        incr at
        if {$word eq ";"} {
            return $found
        }
        lappend found $word
    }
    error "$path: statement '[lrange $found 0 3]' has no semicolon"
}

proc next_word {} {
    upvar 1 words words at at path path
    if {$at >= [llength $words]} {
        error "$path ends early"
    }
    set word [lindex $words $at]
    incr at
    return $word
}

proc database_units {path values units} {
    lmap value $values {
        if {![string is double -strict $value]} {
            error "$path: '$value' is not a coordinate"
        }
        expr {round($value * $units)}
    }
}

# Dictionary of units, macro, class, foreign, size, origin, pins and order.
# pins holds direction, use, shape and ports of each pin, and each port is
# a list of shapes {layer kind coordinates}, coordinates in database units.
proc read_abstract {path} {
    set words [tokens $path]
    set at 0
    set lef [dict create units "" macro "" class "" foreign "" size "" origin "" pins {} order {}]
    set ended 0
    while {!$ended && $at < [llength $words]} {
        set keyword [next_word]
        switch -- $keyword {
            VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE {
                statement
            }
            UNITS {
                while {[set keyword [next_word]] ne "END"} {
                    set rest [statement]
                    if {$keyword eq "DATABASE" && [lindex $rest 0] eq "MICRONS"} {
                        dict set lef units [lindex $rest 1]
                    }
                }
                if {[next_word] ne "UNITS"} {
                    error "$path: the UNITS section ends wrongly"
                }
            }
            MACRO {
                if {[dict get $lef macro] ne ""} {
                    error "$path holds more than one macro"
                }
                if {[dict get $lef units] eq ""} {
                    error "$path: the macro comes before UNITS"
                }
                dict set lef macro [next_word]
                read_macro
            }
            END {
                if {[next_word] ne "LIBRARY"} {
                    error "$path: END outside a section"
                }
                set ended 1
            }
            default {
                error "$path: cannot read '$keyword' at word $at"
            }
        }
    }
    if {!$ended} {
        error "$path has no END LIBRARY"
    }
    foreach field {macro class size} {
        if {[dict get $lef $field] eq ""} {
            error "$path has no [string toupper $field]"
        }
    }
    return $lef
}

proc read_macro {} {
    upvar 1 words words at at path path lef lef
    set macro [dict get $lef macro]
    set units [dict get $lef units]
    while 1 {
        set keyword [next_word]
        switch -- $keyword {
            CLASS {
                dict set lef class [statement]
            }
            FOREIGN {
                dict set lef foreign [statement]
            }
            SIZE {
                set rest [statement]
                if {[llength $rest] != 3 || [lindex $rest 1] ne "BY"} {
                    error "$path: cannot read SIZE $rest"
                }
                dict set lef size [database_units $path [lreplace $rest 1 1] $units]
            }
            ORIGIN {
                set rest [statement]
                if {[llength $rest] != 2} {
                    error "$path: cannot read ORIGIN $rest"
                }
                dict set lef origin [database_units $path $rest $units]
            }
            SYMMETRY - SITE - PROPERTY {
                statement
            }
            PIN {
                read_pin [next_word]
            }
            OBS {
                while {[lindex $words $at] ne "END"} {
                    statement
                }
                incr at
            }
            END {
                if {[next_word] ne $macro} {
                    error "$path: MACRO $macro ends wrongly"
                }
                return
            }
            default {
                error "$path: cannot read '$keyword' in MACRO $macro"
            }
        }
    }
}

proc read_pin {name} {
    upvar 1 words words at at path path lef lef units units
    if {[dict exists $lef pins $name]} {
        error "$path: PIN $name is written twice"
    }
    set pin [dict create direction "" use "" shape "" ports {}]
    while 1 {
        set keyword [next_word]
        switch -glob -- $keyword {
            DIRECTION { dict set pin direction [statement] }
            USE       { dict set pin use [statement] }
            SHAPE     { dict set pin shape [statement] }
            ANTENNA*  { statement }
            PORT {
                set port {}
                set layer ""
                while {[set keyword [next_word]] ne "END"} {
                    set rest [statement]
                    switch -- $keyword {
                        LAYER {
                            set layer [lindex $rest 0]
                        }
                        RECT - POLYGON {
                            if {$layer eq ""} {
                                error "$path: PIN $name has a $keyword before any LAYER"
                            }
                            if {[lindex $rest 0] eq "MASK"} {
                                set layer "$layer MASK [lindex $rest 1]"
                                set rest [lrange $rest 2 end]
                            }
                            set count [llength $rest]
                            if {$keyword eq "RECT" ? $count != 4 : ($count < 6 || $count % 2)} {
                                error "$path: cannot read $keyword $rest in PIN $name"
                            }
                            lappend port [list $layer $keyword [database_units $path $rest $units]]
                        }
                        default {
                            error "$path: cannot read '$keyword' in a PORT of PIN $name"
                        }
                    }
                }
                dict lappend pin ports $port
            }
            END {
                if {[next_word] ne $name} {
                    error "$path: PIN $name ends wrongly"
                }
                break
            }
            default {
                error "$path: cannot read '$keyword' in PIN $name"
            }
        }
    }
    dict set lef pins $name $pin
    dict lappend lef order $name
}

# ---------------------------------------------------------------------------
# Macro and outline
# ---------------------------------------------------------------------------

set expected [read_abstract $reference]
set actual   [read_abstract $abstract]
set units    [dict get $expected units]
if {[dict get $actual units] != $units} {
    error "$abstract has [dict get $actual units] database units per micron, $reference $units"
}

set faults {}
set title "LEF abstract $abstract against $reference"
if {$derivative} {
    append title " as a derivative: new outline, same pins, edges, layers and order"
}
set lines [list $title "" \
    [format "%-8s %-32s %-32s %s" item reference abstract result]]

proc microns {values} {
    lmap value $values { format %.3f [expr {double($value) / $::units}] }
}

# An absent ORIGIN is 0 0
foreach field {macro class foreign size origin} {
    set wanted [dict get $expected $field]
    set found  [dict get $actual $field]
    if {$field eq "origin"} {
        foreach side {wanted found} {
            if {[set $side] eq ""} {
                set $side {0 0}
            }
        }
    }
    set result pass
    if {$wanted ne $found} {
        set result FAIL
    }
    if {$derivative && $field in {size origin}} {
        set result [expr {$wanted eq $found ? "same" : "differs"}]
    }
    if {$field eq "size"} {
        set wanted [join [microns $wanted] " BY "]
        set found  [join [microns $found] " BY "]
    } elseif {$field eq "origin"} {
        set wanted [microns $wanted]
        set found  [microns $found]
    }
    if {$result eq "FAIL"} {
        lappend faults "[string toupper $field] $found differs from the reference's $wanted"
    }
    lappend lines [format "%-8s %-32s %-32s %s" $field $wanted $found $result]
}

# ---------------------------------------------------------------------------
# Pin names and their order
# ---------------------------------------------------------------------------

set reference_order [dict get $expected order]
set abstract_order  [dict get $actual order]
set missing [lmap name $reference_order { if {[dict exists $actual pins $name]} continue; set name }]
set extra   [lmap name $abstract_order { if {[dict exists $expected pins $name]} continue; set name }]
foreach name [lrange $missing 0 9] {
    lappend faults "PIN $name of the reference is missing"
}
foreach name [lrange $extra 0 9] {
    lappend faults "PIN $name is not in the reference"
}
foreach kind {missing extra} {
    if {[llength [set $kind]] > 10} {
        lappend faults "[expr {[llength [set $kind]] - 10}] more pins $kind"
    }
}
set result [expr {[llength $missing] || [llength $extra] ? "FAIL" : "pass"}]
lappend lines [format "%-8s %-32s %-32s %s" pins [llength $reference_order] [llength $abstract_order] $result]

set common [lmap name $reference_order { if {$name in $missing} continue; set name }]
if {!$derivative} {
    set result pass
    set position 0
    foreach wanted $common found [lmap name $abstract_order { if {$name in $extra} continue; set name }] {
        incr position
        if {$wanted ne $found} {
            lappend faults "pins are in another order, first at pin $position of [llength $common]: $found where the reference has $wanted"
            set result FAIL
            break
        }
    }
    lappend lines [format "%-8s %-32s %-32s %s" order "[llength $common] pins in common" "" $result]
}

# ---------------------------------------------------------------------------
# Each pin's attributes and shapes, in order
# ---------------------------------------------------------------------------

proc shape_text {shape} {
    lassign $shape layer kind values
    return "$layer $kind [join [microns $values]]"
}

set pin_faults {}
set layer_counts {}
foreach name $common {
    set wanted [dict get $expected pins $name]
    set found  [dict get $actual pins $name]
    foreach field {direction use shape} {
        if {[dict get $wanted $field] ne [dict get $found $field]} {
            lappend pin_faults "PIN $name: [string toupper $field] '[dict get $found $field]' differs from the reference's '[dict get $wanted $field]'"
        }
    }
    set wanted_ports [dict get $wanted ports]
    set found_ports  [dict get $found ports]
    foreach port $wanted_ports {
        foreach shape $port {
            dict incr layer_counts [lindex $shape 0]
        }
    }
    if {$derivative} continue
    if {[llength $wanted_ports] != [llength $found_ports]} {
        lappend pin_faults "PIN $name has [llength $found_ports] PORT groups, the reference [llength $wanted_ports]"
        continue
    }
    set port_number 0
    foreach wanted_port $wanted_ports found_port $found_ports {
        incr port_number
        if {$wanted_port eq $found_port} continue
        set where "PIN $name PORT $port_number"
        if {[lsort $wanted_port] eq [lsort $found_port]} {
            lappend pin_faults "$where holds the reference's shapes in another order"
            continue
        }
        if {[llength $wanted_port] != [llength $found_port]} {
            lappend pin_faults "$where has [llength $found_port] shapes, the reference [llength $wanted_port]"
            continue
        }
        set shape_number 0
        foreach wanted_shape $wanted_port found_shape $found_port {
            incr shape_number
            if {$wanted_shape eq $found_shape} continue
            if {[lrange $wanted_shape 1 end] eq [lrange $found_shape 1 end]} {
                lappend pin_faults "$where shape $shape_number is on [lindex $found_shape 0] in the abstract and on [lindex $wanted_shape 0] in the reference"
            } else {
                lappend pin_faults "$where shape $shape_number is at [shape_text $found_shape] in the abstract and at [shape_text $wanted_shape] in the reference"
            }
            break
        }
    }
}

# ---------------------------------------------------------------------------
# Derivative: layers, edges and the order along each edge
# ---------------------------------------------------------------------------

# Outline in the macro's own coordinates, which ORIGIN shifts
proc outline {lef} {
    set origin [dict get $lef origin]
    if {$origin eq ""} {
        set origin {0 0}
    }
    lassign $origin x y
    lassign [dict get $lef size] width height
    return [list [expr {-$x}] [expr {-$y}] [expr {$width - $x}] [expr {$height - $y}]]
}

# Edge label of a pin and its place along that edge, the smallest sum of
# the two ends of its shapes there. A pin that touches no edge, or several,
# has no place and is left out of the order.
proc edge_place {pin bounds} {
    lassign $bounds left bottom right top
    set places {}
    foreach port [dict get $pin ports] {
        foreach shape $port {
            set values [lindex $shape 2]
            set xs [lmap {x y} $values { set x }]
            set ys [lmap {x y} $values { set y }]
            set x0 [tcl::mathfunc::min {*}$xs]
            set x1 [tcl::mathfunc::max {*}$xs]
            set y0 [tcl::mathfunc::min {*}$ys]
            set y1 [tcl::mathfunc::max {*}$ys]
            if {$x0 <= $left} {
                dict lappend places west [expr {$y0 + $y1}]
            }
            if {$x1 >= $right} {
                dict lappend places east [expr {$y0 + $y1}]
            }
            if {$y1 >= $top} {
                dict lappend places north [expr {$x0 + $x1}]
            }
            if {$y0 <= $bottom} {
                dict lappend places south [expr {$x0 + $x1}]
            }
        }
    }
    switch [dict size $places] {
        0 { return {none {}} }
        1 { return [list [dict keys $places] [tcl::mathfunc::min {*}[dict values $places]]] }
        default { return [list [join [dict keys $places] +] {}] }
    }
}

proc edge_text {label} {
    switch -glob -- $label {
        none    { return "no edge" }
        *+*     { return "the [join [split $label +] { and }] edges" }
        default { return "the $label edge" }
    }
}

proc pin_layers {pin} {
    set layers {}
    foreach port [dict get $pin ports] {
        foreach shape $port {
            lappend layers [lindex $shape 0 0]
        }
    }
    return [lsort -unique $layers]
}

# Names by place, ties by name
proc by_place {names places} {
    set entries [lmap name $names { list $name [lindex [dict get $places $name] 1] }]
    return [lmap entry [lsort -integer -index 1 [lsort -index 0 $entries]] { lindex $entry 0 }]
}

if {$derivative} {
    set result [expr {[llength $pin_faults] ? "FAIL" : "pass"}]
    lappend lines [format "%-8s %-32s %-32s %s" type "direction, use, shape" "" $result]

    set labels {west east north south none}
    foreach side {expected actual} {
        set bounds [outline [set $side]]
        set places_$side {}
        set counts_$side {}
        dict for {name pin} [dict get [set $side] pins] {
            set place [edge_place $pin $bounds]
            dict set places_$side $name $place
            dict incr counts_$side [lindex $place 0]
            if {[lindex $place 0] ni $labels} {
                lappend labels [lindex $place 0]
            }
        }
    }

    set layer_result pass
    set edge_result pass
    set edge_results {}
    set along {}
    set abstract_layer_counts {}
    foreach name $common {
        set wanted_layers [pin_layers [dict get $expected pins $name]]
        set found_layers  [pin_layers [dict get $actual pins $name]]
        if {$wanted_layers ne $found_layers} {
            lappend pin_faults "PIN $name has layers [join $found_layers] where the reference has [join $wanted_layers]"
            set layer_result FAIL
        }
        lassign [dict get $places_expected $name] wanted_edge
        lassign [dict get $places_actual $name] found_edge place
        if {$wanted_edge ne $found_edge} {
            lappend pin_faults "PIN $name lies on [edge_text $found_edge] where the reference has it on [edge_text $wanted_edge]"
            set edge_result FAIL
            dict set edge_results $wanted_edge FAIL
            dict set edge_results $found_edge FAIL
        } elseif {$place ne ""} {
            dict lappend along $found_edge $name
        }
        foreach port [dict get $actual pins $name ports] {
            foreach shape $port {
                dict incr abstract_layer_counts [lindex $shape 0]
            }
        }
    }
    lappend lines [format "%-8s %-32s %-32s %s" layers "[llength $common] pins in common" "" $layer_result]
    lappend lines [format "%-8s %-32s %-32s %s" edges "[llength $common] pins in common" "" $edge_result]

    # Only the pins that an edge holds in both files are ordered, so that a
    # pin moved to another edge is reported once, as such.
    set order_faults {}
    set edge_counts {}
    foreach label $labels {
        set names {}
        if {[dict exists $along $label]} {
            set names [dict get $along $label]
        }
        set position 0
        foreach wanted [by_place $names $places_expected] found [by_place $names $places_actual] {
            incr position
            if {$wanted ne $found} {
                set axis [expr {$label in {west east} ? "y" : "x"}]
                set at [format %.3f [expr {[lindex [dict get $places_actual $found] 1] / 2.0 / $units}]]
                lappend order_faults "order along the $label edge differs first at place $position of [llength $names]: $found at $axis $at um where the reference has $wanted"
                dict set edge_results $label FAIL
                break
            }
        }
        set wanted_count [expr {[dict exists $counts_expected $label] ? [dict get $counts_expected $label] : 0}]
        set found_count  [expr {[dict exists $counts_actual $label] ? [dict get $counts_actual $label] : 0}]
        set result pass
        if {$wanted_count != $found_count || [dict exists $edge_results $label]} {
            set result FAIL
        }
        lappend lines [format "%-8s %-32s %-32s %s" $label "$wanted_count pins" "$found_count pins" $result]
        if {$label eq "none"} {
            set names [lmap name $common { if {[lindex [dict get $places_expected $name] 0] ne "none"} continue; set name }]
            set text "on no edge $wanted_count"
            if {$wanted_count && $wanted_count <= 8} {
                append text " ([join $names])"
            }
        } else {
            set text "$label $wanted_count"
        }
        lappend edge_counts $text
    }
}

lappend faults {*}[lrange $pin_faults 0 19]
if {[llength $pin_faults] > 20} {
    lappend faults "[expr {[llength $pin_faults] - 20}] more pin faults"
}
if {$derivative} {
    lappend faults {*}$order_faults
    lassign [microns [dict get $expected size]] reference_width reference_height
    lassign [microns [dict get $actual size]] width height
    lappend lines "" [format "Outline %.3f by %.3f um (%.1f um2), the reference's %.3f by %.3f um (%.1f um2), %.1f%% of its area" \
        $width $height [expr {$width * $height}] \
        $reference_width $reference_height [expr {$reference_width * $reference_height}] \
        [expr {100.0 * $width * $height / ($reference_width * $reference_height)}]]
    lappend lines "Reference pin shapes by layer: [join [lsort -stride 2 $layer_counts] { }]"
    lappend lines "Abstract pin shapes by layer:  [join [lsort -stride 2 $abstract_layer_counts] { }]"
} else {
    set shape_count [tcl::mathop::+ 0 {*}[dict values $layer_counts]]
    set result [expr {[llength $pin_faults] ? "FAIL" : "pass"}]
    lappend lines [format "%-8s %-32s %-32s %s" shapes "$shape_count in pins in common" "" $result]
    lappend lines "" "Reference pin shapes by layer: [join [lsort -stride 2 $layer_counts] { }]"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

lappend lines ""
if {[llength $faults]} {
    lappend lines "FAIL" {*}$faults
} elseif {$derivative} {
    lappend lines "PASS" "The abstract holds the reference's [llength $common] pins with the same direction, use and layers, on the same edges and in the same order along each edge: [join $edge_counts {, }]."
} else {
    lappend lines "PASS"
}
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $faults] > 0}]
