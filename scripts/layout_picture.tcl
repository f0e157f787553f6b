# ============================================================================
# layout_picture.tcl  PNG of a layout with its units in colour
# ============================================================================

source [file dirname [info script]]/unit_placement.tcl

set png $::env(LAYOUT_PNG)
set width 800
if {[info exists ::env(LAYOUT_WIDTH)]} { set width $::env(LAYOUT_WIDTH) }

# The router's wires come from a DEF, so a database given alone is written
# out as one beside the picture
set written {}
if {[info exists ::env(LAYOUT_DEF)]} {
  set def $::env(LAYOUT_DEF)
} else {
  set def [file rootname $png]_picture.def
  write_def $def
  lappend written $def
}

# ---------------------------------------------------------------------------
# Cells, macros and pins for the drawing
# ---------------------------------------------------------------------------

# One line a shape in database units: the die, each cell and macro with its
# unit (none for repair, clock tree and unassigned cells), and each signal
# pin with its group and the unit that most of the cells on its net belong to
set shapes [file rootname $png]_shapes.txt
lappend written $shapes
set out [open $shapes w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $micron"

foreach inst [$block getInsts] {
  set id [$inst getId]
  if {$how($id) eq "physical"} continue
  set box [$inst getBBox]
  set unit [expr {[info exists unit_of($id)] ? $unit_of($id) : "none"}]
  set kind [expr {$how($id) eq "macro" ? "macro" : "cell"}]
  puts $out "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {![regexp {^(rx|tc|wr|rs|cq|cs|axil)_} $name -> group]} {
    set group [expr {[regexp {^scan_(in|out)\[} $name] ? "scan" : "clock"}]
  }
  set votes [dict create none 0]
  if {[info exists parent([$net getId])] && [info exists members([root [$net getId]])]} {
    foreach id $members([root [$net getId]]) {
      if {[info exists unit_of($id)] && $how($id) ne "macro"} { dict incr votes $unit_of($id) }
    }
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin $group $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

# The viewer warns once for each cell that it reads without a LEF and for
# each layer that it skips, so its output is shown only when it fails
if {[catch {exec klayout -zz -r [file dirname [info script]]/layout_picture.py \
                -rd def=$def \
                -rd lef=$::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                -rd shapes=$shapes \
                -rd png=$png \
                -rd width=$width 2>@1} output]} {
  puts $output
  exit 1
}
puts [join [lsearch -all -inline [split $output "\n"] layout_picture:*] "\n"]
file delete {*}$written
