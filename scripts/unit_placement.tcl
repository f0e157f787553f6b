# ============================================================================
# unit_placement.tcl  Standard cells of each unit and where they sit
# ============================================================================

# Run alone, it reads LAYOUT_DB, or else LAYOUT_DEF with the kit's LEFs from
# PLATFORM_DIR. Sourced by the picture script, it uses the design loaded
# there and leaves the unit of every cell in unit_of (instance id to unit).

if {[ord::get_db_block] eq "NULL"} {
  if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
  } else {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_def $::env(LAYOUT_DEF)
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "unit_placement: no design read"
  exit 1
}
set micron [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Units by instance name
# ---------------------------------------------------------------------------

# The netlist is flat, but the flops, memories and wrapped cells keep the
# instance path of their unit as a prefix
set unit_prefix {
  rx_parser        u_rx_parser.
  seq_window       u_seq_window.
  task_manager     u_task_manager.
  segmenters       gen_segmenter
  wr_arbiter       u_wr_arbiter.
  response_builder u_response_builder.
  command_queue    u_command_queue.
  control_regs     u_control_regs.
  clock_control    u_clock_control.
}
set units [dict keys $unit_prefix]

array unset unit_of
array unset how
set pending {}
set count [dict create name 0 repair 0 clock 0 physical 0 macro 0]
foreach inst [$block getInsts] {
  set id [$inst getId]
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match CORE_* [$master getType]] && ![string match CORE_TIE* [$master getType]]} {
    set how($id) physical
    dict incr count physical
    continue
  }

  # Macros vote for their unit but are not counted as cells
  set how($id) [expr {[$master isBlock] ? "macro" : "name"}]
  dict for {unit prefix} $unit_prefix {
    if {[string first $prefix $name] == 0} {
      set unit_of($id) $unit
      dict incr count $how($id)
      break
    }
  }
  if {[info exists unit_of($id)] || [$master isBlock]} continue

  # Buffers and inverters added by timing repair belong to no unit, and
  # those of the clock tree drive only clock nets
  set inputs 0
  set outputs 0
  set clock_only 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} { set clock_only 0 }
    }
  }
  if {[$inst getSourceType] eq "TIMING" && $inputs == 1 && $outputs == 1} {
    set how($id) [expr {$clock_only ? "clock" : "repair"}]
    dict incr count $how($id)
    continue
  }
  lappend pending $id
  set how($id) neighbours
}

# ---------------------------------------------------------------------------
# Units by neighbours
# ---------------------------------------------------------------------------

# Gates named by synthesis, its clock gates and the tie cells take the unit
# that most of their neighbours have. A repair buffer joins the nets on its
# two sides into one, so that a gate sees through buffer chains. Rounds run
# until nothing changes, each using only the units known before it, so the
# order of the instances does not matter. Clock nets are left out. Nets of
# more than 64 cells span units and count only for the gates that the
# rounds on the smaller nets leave over, mostly the drivers of selects and
# enables.
array unset parent
proc root {key} {
  while {$::parent($key) != $key} { set key $::parent($key) }
  return $key
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} { set parent([$net getId]) [$net getId] }
}
foreach inst [$block getInsts] {
  if {![info exists how([$inst getId])] || $how([$inst getId]) ne "repair"} continue
  set sides {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists parent([$net getId])]} { lappend sides [root [$net getId]] }
  }
  if {[llength $sides] == 2} { set parent([lindex $sides 0]) [lindex $sides 1] }
}

array unset members
foreach net [$block getNets] {
  if {![info exists parent([$net getId])]} continue
  set key [root [$net getId]]
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {$how($id) ne "repair"} { lappend members($key) $id }
  }
}
set rounds 0
foreach limit {64 inf} {
  array unset nets_of
  foreach key [array names members] {
    if {[llength $members($key)] < 2 || [llength $members($key)] > $limit} continue
    foreach id $members($key) { lappend nets_of($id) $key }
  }

  while {[llength $pending] > 0} {
    set decided {}
    set waiting {}
    foreach id $pending {
      set votes [dict create]
      if {[info exists nets_of($id)]} {
        foreach key $nets_of($id) {
          foreach other $members($key) {
            if {$other != $id && [info exists unit_of($other)]} { dict incr votes $unit_of($other) }
          }
        }
      }
      set best ""
      set most 0
      foreach unit $units {
        if {[dict exists $votes $unit] && [dict get $votes $unit] > $most} {
          set best $unit
          set most [dict get $votes $unit]
        }
      }
      if {$best eq ""} {
        lappend waiting $id
      } else {
        lappend decided $id $best
      }
    }
    if {[llength $decided] == 0} break
    foreach {id unit} $decided { set unit_of($id) $unit }
    set pending $waiting
    incr rounds
  }
}
foreach id $pending { set how($id) unassigned }

# ---------------------------------------------------------------------------
# Shares
# ---------------------------------------------------------------------------

set count [dict merge $count {neighbours 0 unassigned 0}]
foreach id [array names how] {
  if {$how($id) eq "neighbours" || $how($id) eq "unassigned"} { dict incr count $how($id) }
}
set logic_cells [expr {[dict get $count name] + [dict get $count neighbours] + [dict get $count unassigned]}]
proc share {number total} { format "%7d  %5.1f%%" $number [expr {100.0 * $number / max($total, 1)}] }
puts "Unit assignment of [$block getName], $logic_cells logic cells"
puts "  By instance name            [share [dict get $count name] $logic_cells]"
puts "  By neighbours               [share [dict get $count neighbours] $logic_cells]"
puts "  Unassigned                  [share [dict get $count unassigned] $logic_cells]"
puts "  Neighbour rounds            [format %7d $rounds]"
puts "  No unit: [dict get $count repair] repair buffers, [dict get $count clock] clock tree buffers,\
      [dict get $count physical] fill, tap and end cells, [dict get $count macro] macros"

# A unit without a single cell by name means the naming has changed; more
# than 1% left over means the neighbour rule no longer reaches the gates
foreach unit $units {
  if {[lsearch -exact [lmap id [array names unit_of] { set unit_of($id) }] $unit] < 0} {
    puts "unit_placement: no cell found for $unit"
    exit 1
  }
}
if {[dict get $count unassigned] > 0.01 * $logic_cells} {
  puts "unit_placement: [dict get $count unassigned] cells left without a unit"
  exit 1
}

# ---------------------------------------------------------------------------
# Clusters of each unit
# ---------------------------------------------------------------------------

array unset at
array unset cells_of
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {$how($id) eq "physical"} continue
  set box [$inst getBBox]
  set at($id) [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $micron)}] \
                    [expr {([$box yMin] + [$box yMax]) / (2.0 * $micron)}]]
  if {[info exists unit_of($id)] && $how($id) ne "macro"} { lappend cells_of($unit_of($id)) $id }
}

# The unit's cells are binned on an 8 um grid. Bins holding 6 or more of
# them that touch, corners included, form a cluster, which counts when it
# holds at least 8% of the unit's cells.
array unset cluster_of
foreach unit $units {
  array unset bins
  array unset label
  foreach id $cells_of($unit) {
    lassign $at($id) x y
    lappend bins([expr {int($x / 8)}],[expr {int($y / 8)}]) $id
  }
  set sizes {}
  foreach seed [array names bins] {
    if {[llength $bins($seed)] < 6 || [info exists label($seed)]} continue
    set cluster [llength $sizes]
    set label($seed) $cluster
    set stack [list $seed]
    set size 0
    while {[llength $stack] > 0} {
      set key [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      incr size [llength $bins($key)]
      lassign [split $key ,] column row
      foreach step {{-1 -1} {-1 0} {-1 1} {0 -1} {0 1} {1 -1} {1 0} {1 1}} {
        set next [expr {$column + [lindex $step 0]}],[expr {$row + [lindex $step 1]}]
        if {[info exists bins($next)] && [llength $bins($next)] >= 6 && ![info exists label($next)]} {
          set label($next) $cluster
          lappend stack $next
        }
      }
    }
    lappend sizes $size
  }
  array unset members_of
  foreach key [array names label] {
    if {[lindex $sizes $label($key)] < 0.08 * [llength $cells_of($unit)]} continue
    foreach id $bins($key) {
      set cluster_of($id) $label($key)
      lappend members_of($label($key)) $id
    }
  }
  set found {}
  foreach cluster [array names members_of] {
    set size [llength $members_of($cluster)]
    set x [tcl::mathop::+ {*}[lmap id $members_of($cluster) { lindex $at($id) 0 }]]
    set y [tcl::mathop::+ {*}[lmap id $members_of($cluster) { lindex $at($id) 1 }]]
    lappend found [list $size [expr {$x / $size}] [expr {$y / $size}]]
  }
  set places($unit) [lmap place [lsort -integer -decreasing -index 0 $found] {
    format "%d at (%.1f, %.1f)" {*}$place
  }]
}

# A net, with the repair buffers on it, crosses when its cells lie in two
# clusters of one unit. Its half-perimeter spans its cells and ports.
array unset port_at
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![info exists parent([$net getId])]} continue
  set box [$bterm getBBox]
  lappend port_at([root [$net getId]]) [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $micron)}] \
                                             [expr {([$box yMin] + [$box yMax]) / (2.0 * $micron)}]]
}
array unset crossing
foreach unit $units { set crossing($unit) {0 0.0} }
foreach key [array names members] {
  set seen [dict create]
  foreach id $members($key) {
    if {[info exists cluster_of($id)]} { dict set seen $unit_of($id) $cluster_of($id) 1 }
  }
  set points [lmap id $members($key) { set at($id) }]
  if {[info exists port_at($key)]} { lappend points {*}$port_at($key) }
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  dict for {unit parts} $seen {
    if {[dict size $parts] > 1} {
      lassign $crossing($unit) nets total
      set crossing($unit) [list [incr nets] [expr {$total + $length}]]
    }
  }
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# The box holds the middle 90% of the unit's cells in each axis, so a few
# stray buffers do not stretch it over the die
puts ""
puts [format "%-17s %6s %7s %7s  %-15s %-15s %8s %8s %9s" Unit Cells "x (um)" "y (um)" \
    "Box x (um)" "Box y (um)" Clusters Crossing "HPWL (um)"]
foreach unit $units {
  set total [llength $cells_of($unit)]
  set low [expr {int(0.05 * $total)}]
  set high [expr {max($low, int(ceil(0.95 * $total)) - 1)}]
  set xs [lsort -real [lmap id $cells_of($unit) { lindex $at($id) 0 }]]
  set ys [lsort -real [lmap id $cells_of($unit) { lindex $at($id) 1 }]]
  puts [format "%-17s %6d %7.1f %7.1f  %6.1f - %6.1f  %6.1f - %6.1f %8d %8d %9.0f" $unit $total \
      [expr {[tcl::mathop::+ {*}$xs] / $total}] [expr {[tcl::mathop::+ {*}$ys] / $total}] \
      [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high] \
      [llength $places($unit)] {*}$crossing($unit)]
}

puts ""
puts "Units in more than one cluster, cells at centroid (um)"
foreach unit $units {
  if {[llength $places($unit)] > 1} { puts [format "  %-17s %s" $unit [join $places($unit) {, }]] }
}
