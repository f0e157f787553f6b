# ============================================================================
# floorplan.tcl  Outline, macros, pins, taps, grid and scan flops
# ============================================================================

source [file dirname [info script]]/libraries.tcl
read_verilog $::env(NETLIST)
link_design ferret_iser
read_sdc $::env(SDC_FUNC)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set build $::env(FLOW_BUILD)
file mkdir $build

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# ============================================================================
# Outline
# ============================================================================

# Frozen at RTL freeze from the routed area at 54% and an aspect of 1.2. The
# die snaps to the site in x and to the row in y, with the core 8 rows inside
# it on every side. A derivative names its own outline in DIE_SIZE (width and
# height in um); every other object below is found from the outline by the
# same rules.
set die_width  193.6
set die_height 161.3
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
}

set tap    [$db findMaster TAPCELL_ASAP7_75t_R]
set site   [$tap getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
set margin [expr {8 * $row_h}]

set die_w [expr {$site_w * round([dbu $die_width] / double($site_w))}]
set rows  [expr {round(([dbu $die_height] - 2 * $margin) / double($row_h))}]
set die_h [expr {$rows * $row_h + 2 * $margin}]
set core_w [expr {($die_w - 2 * $margin) / double($dbu)}]
set core_h [expr {($die_h - 2 * $margin) / double($dbu)}]

puts ""
puts [format "Die %s x %s um (frozen %g x %g um), %.1f um2, aspect %.4f" [um $die_w] [um $die_h] \
  $die_width $die_height [expr {$die_w * $die_h / double($dbu * $dbu)}] [expr {double($die_w) / $die_h}]]
puts [format "Core %.3f x %.3f um, %d rows, %.1f um2" $core_w $core_h $rows [expr {$core_w * $core_h}]]
puts ""

set m [um $margin]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [um $die_w] [um $die_h]] \
  -core_area [list $m $m [um [expr {$die_w - $margin}]] [um [expr {$die_h - $margin}]]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# ============================================================================
# Macros
# ============================================================================

# Pin edges face the open core or a channel that keeps 14 um of rows
# between the halos. Macros are mirrored, never rotated, so their pins stay
# on a vertical M4 edge (west in R0, east in MY). Macro origins sit on the
# M4 pitch, which puts their pins on tracks.
set halo_x  [dbu 1.08]
set halo_y  [dbu 0.54]
set channel [expr {[dbu 14.0] + 2 * $halo_x}]
set channel [expr {$site_w * int(ceil(double($channel) / $site_w))}]

proc macros_named {pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] != $count} {
    error "expected $count macros named $pattern, found [dict size $found]"
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend ::placed_macros $inst
}

set bank0   [macros_named {*task_manager?u_bank0?*} 3]
set bank1   [macros_named {*task_manager?u_bank1?*} 3]
set queue   [macros_named {*command_queue?*} 4]
set session [macros_named {*seq_window?*} 2]

set ram_w [[[lindex $queue 0] getMaster] getWidth]
set ram_h [[[lindex $queue 0] getMaster] getHeight]
set rf_w  [[[lindex $session 0] getMaster] getWidth]
set rf_h  [[[lindex $session 0] getMaster] getHeight]
set m4       [$tech findLayer M4]
set m4_pitch [$m4 getPitch]
set core_ym  [expr {$m4_pitch * (($core_y0 + $core_y1) / (2 * $m4_pitch))}]

# Macros stacked in a column stand apart by the M4 spacing to wide metal
# (72 nm), rounded up to the pitch. Their M4 obstructions cover them whole and
# count as wide metal. Abutted, the lowest pin of the RAM above lies 48 nm
# from the obstruction below, and a smaller gap brings the two obstructions
# too close.
set stack_gap [$m4 getSpacing $ram_w $ram_h]
set stack_gap [expr {$m4_pitch * int(ceil(double($stack_gap) / $m4_pitch))}]

# Command queue: two back-to-back columns, read data out to the east
# channel with the port stage, write data in from the west
set queue_x1 [expr {$core_x1 - $channel}]
set queue_x0 [expr {$queue_x1 - 2 * $ram_w}]
set queue_y0 [expr {$core_ym - $stack_gap - $ram_h}]
put_macro [lindex $queue 0] $queue_x0 $core_ym R0
put_macro [lindex $queue 1] [expr {$queue_x0 + $ram_w}] $core_ym MY
put_macro [lindex $queue 2] $queue_x0 $queue_y0 R0
put_macro [lindex $queue 3] [expr {$queue_x0 + $ram_w}] $queue_y0 MY

# Task banks: a back-to-back pair facing west and into the bank's channel,
# then one macro facing the channel to the command queue. Bank 0 is flush
# with the north edge, bank 1 with the south edge.
set bank_x2 [expr {$site_w * (($queue_x0 - $channel - $ram_w) / $site_w)}]
set bank_x0 [expr {$bank_x2 - $channel - 2 * $ram_w}]
# The core's height is no multiple of the M4 pitch, so the north bank's
# origin rounds down to the pitch and leaves a sliver under the core's edge
set bank0_y [expr {$m4_pitch * (($core_y1 - $ram_h) / $m4_pitch)}]
foreach bank [list $bank0 $bank1] y [list $bank0_y $core_y0] {
  put_macro [lindex $bank 0] $bank_x0 $y R0
  put_macro [lindex $bank 1] [expr {$bank_x0 + $ram_w}] $y MY
  put_macro [lindex $bank 2] $bank_x2 $y MY
}

# Session table: stacked in the west strip, pins facing east, with the
# west ports' stage between it and the edge
set session_x0 [expr {$core_x0 + $channel}]
set session_gap [$m4 getSpacing $rf_w $rf_h]
set session_y0  [expr {$m4_pitch * (($core_ym - $session_gap - $rf_h) / $m4_pitch)}]
put_macro [lindex $session 0] $session_x0 $core_ym MY
put_macro [lindex $session 1] $session_x0 $session_y0 MY

foreach inst $placed_macros {
  $inst setHalo $halo_x $halo_y $halo_x $halo_y 0
}

puts "Macro placement"
foreach inst $placed_macros {
  set box [$inst getBBox]
  puts [format "  %-40s %-18s %-3s %9s %9s  to %9s %9s" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts ""

# ============================================================================
# Channels and blockages
# ============================================================================

# Obstacles on either side of a channel: the macros and the core's edges
proc pin_side {inst} {
  if {[$inst getOrient] eq "MY"} { return east }
  return west
}

set obstacles {}
foreach inst $placed_macros {
  set box [$inst getBBox]
  lappend obstacles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [pin_side $inst]]
}
lappend obstacles [list west_edge  [expr {$core_x0 - 1}] $core_y0 $core_x0 $core_y1 none]
lappend obstacles [list east_edge  $core_x1 $core_y0 [expr {$core_x1 + 1}] $core_y1 none]

# A gap between two obstacles that overlap in y is a channel. A pin edge
# must face 14 um of rows, so a narrower channel must face no pins, and it
# is closed to cells. Channels stacked along one gap count as one.
set channels {}
foreach left $obstacles {
  lassign $left left_name lx0 ly0 lx1 ly1 left_pins
  foreach right $obstacles {
    lassign $right right_name rx0 ry0 rx1 ry1 right_pins
    set gap [expr {$rx0 - $lx1}]
    set y0 [expr {max($ly0, $ry0)}]
    set y1 [expr {min($ly1, $ry1)}]
    if {$gap < 0 || $gap >= 2 * $channel || $y1 <= $y0} continue
    set blocked 0
    foreach other $obstacles {
      lassign $other - ox0 oy0 ox1 oy1
      if {$ox0 < $rx0 && $ox1 > $lx1 && $oy0 < $y1 && $oy1 > $y0} { set blocked 1 }
    }
    if {$blocked} continue
    if {$gap < $channel && ($left_pins eq "east" || $right_pins eq "west")} {
      error "pins of $left_name or $right_name face a channel of [um $gap] um"
    }
    set between_macros [expr {$left_pins ne "none" && $right_pins ne "none"}]
    set merged 0
    for {set index 0} {$index < [llength $channels]} {incr index} {
      lassign [lindex $channels $index] cx0 cx1 cy0 cy1 macros
      if {$cx0 == $lx1 && $cx1 == $rx0 && $y0 <= $cy1 + $m4_pitch && $y1 >= $cy0 - $m4_pitch} {
        lset channels $index [list $cx0 $cx1 [expr {min($cy0, $y0)}] [expr {max($cy1, $y1)}] \
          [expr {$macros && $between_macros}]]
        set merged 1
      }
    }
    if {!$merged} {
      lappend channels [list $lx1 $rx0 $y0 $y1 $between_macros]
    }
  }
}

# The ends of a channel between two macros are kept sparse, because the
# placer packs them and their routes then overflow
set mouth_depth [expr {8 * $row_h}]
set narrow 0
set mouths 0
foreach entry $channels {
  lassign $entry x0 x1 y0 y1 between_macros
  set width [expr {$x1 - $x0}]
  if {$width == 0} continue
  puts "  channel [um $width] x [um [expr {$y1 - $y0}]] um at [um $x0] [um $y0]"
  if {$width < $channel} {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    incr narrow
    continue
  }
  if {!$between_macros} continue
  # A channel that reaches the core's edge, up to the north bank's sliver,
  # has no mouth there
  if {$y0 > $core_y0 + $row_h} {
    set blockage [odb::dbBlockage_create $block [expr {$x0 + $halo_x}] $y0 \
      [expr {$x1 - $halo_x}] [expr {$y0 + $mouth_depth}]]
    $blockage setSoft
    incr mouths
  }
  if {$y1 < $core_y1 - $row_h} {
    set blockage [odb::dbBlockage_create $block [expr {$x0 + $halo_x}] [expr {$y1 - $mouth_depth}] \
      [expr {$x1 - $halo_x}] $y1]
    $blockage setSoft
    incr mouths
  }
}
puts "  $narrow narrow channels closed, $mouths channel mouths kept sparse"
puts ""

# ============================================================================
# Rows and taps
# ============================================================================

tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25.0 -halo_width_x [um $halo_x] -halo_width_y [um $halo_y]

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump sites: VDD and VSS alternate on one 50 um grid from the block's
# origin, VDD where i + j is even
set bump_pitch [dbu 50.0]
set bump_columns {}
set bump_rows {}
set die [$block getDieArea]
for {set x 0} {$x <= [$die xMax]} {incr x $bump_pitch} { lappend bump_columns $x }
for {set y 0} {$y <= [$die yMax]} {incr y $bump_pitch} { lappend bump_rows $y }

# Under each bump line a VDD and a VSS strap, so that every bump has a strap
# of its own net beneath its pad. Where the line lies at the core's edge the
# pair moves inside and narrows until both straps stay under an 8 um reach
# from the bump's centre. The result is the VDD strap's centre and width.
# Each bump feeds its strap at one point, so M9 carries 8 um of metal a net
# under each bump column. The deck allows M9 and M8 at most 2 um wide
# (M9.W.5), so that metal is four interleaved 2 um pairs.
set m8_width  [dbu 2.0]
set m9_width  [dbu 2.0]
set m9_pairs  4
set strap_gap [dbu 1.0]
set pad_reach [dbu 8.0]
proc strap_pair {line width low high} {
  set gap $::strap_gap
  set centre [expr {$line - ($width + $gap) / 2}]
  if {$centre - $width / 2 >= $low && $centre + 2 * $width + $gap <= $high} {
    return [list $centre $width]
  }
  if {$line - $low < $high - $line} {
    set width [expr {min($width, 2 * int(($::pad_reach - $gap - ($low - $line)) / 3.0))}]
    return [list [expr {$low + $width / 2}] $width]
  }
  set width [expr {min($width, 2 * int(($::pad_reach - $gap - ($line - $high)) / 4.0))}]
  return [list [expr {$high - 2 * $width - $gap}] $width]
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# M9 groups of interleaved pairs, centred on each bump column and kept
# inside the core
set pair_pitch  [expr {2 * ($m9_width + $strap_gap)}]
set group_width [expr {$m9_pairs * $pair_pitch - $strap_gap}]
foreach x $bump_columns {
  set start [expr {$x - $group_width / 2}]
  set start [expr {min(max($start, $core_x0), $core_x1 - $group_width)}]
  set centre [expr {$start + $m9_width / 2}]
  add_pdn_stripe -grid core -layer M9 -width [um $m9_width] -spacing [um $strap_gap] \
    -pitch [um $pair_pitch] -number_of_straps $m9_pairs -offset [um [expr {$centre - $core_x0}]]
}
# M8 may be at most 2 um wide, so its pairs run at half the bump pitch, every
# second pair under a bump row
set m8_lines {}
for {set y 0} {$y <= [$die yMax]} {incr y [expr {$bump_pitch / 2}]} { lappend m8_lines $y }
foreach y $m8_lines {
  lassign [strap_pair $y $m8_width $core_y0 $core_y1] centre width
  add_pdn_stripe -grid core -layer M8 -width [um $width] -spacing [um $strap_gap] \
    -pitch [um [expr {2 * ($core_y1 - $core_y0)}]] -offset [um [expr {$centre - $core_y0}]]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps across the macros' M4 supply bars
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo [list [um $halo_x] [um [expr {$halo_y / 2}]]]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Power sources: one point a bump, on its net's M9 strap under the pad
proc m9_strap_centre {net x} {
  set best ""
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
        set best $centre
        set ::strap_y0 [$box yMin]
        set ::strap_y1 [$box yMax]
      }
    }
  }
  return $best
}

set sources [open $build/power_sources.toml w]
puts $sources "# Bump sites over the block, VDD and VSS alternating on a 50 um grid"
puts $sources "\[power\]"
foreach net {VDD VSS} parity {0 1} {
  set points {}
  foreach x $bump_columns {
    foreach y $bump_rows {
      if {(($x + $y) / $bump_pitch) % 2 != $parity} continue
      set strap_x [m9_strap_centre $net $x]
      if {$strap_x eq "" || abs($strap_x - $x) > $pad_reach} {
        error "no $net strap on M9 under the bump at [um $x] [um $y] (nearest [expr {$strap_x eq "" ? "none" : [um $strap_x]}])"
      }
      set point_y [expr {min(max($y, $strap_y0), $strap_y1)}]
      lappend points "\[\"M9\", [um $strap_x], [um $point_y]\]"
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "  [llength $points] $net bumps"
}
close $sources

# ============================================================================
# Pins
# ============================================================================

suppress_message PPL 70

# Spreads pins in order over part of an edge, alternating between layers
# and keeping each on a track of its layer
proc place_edge_pins {edge names layers low high} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {double($high - $low) / $count}]
  set die [$::block getDieArea]
  set index 0
  foreach name $names {
    set layer [$::tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$::block findTrackGrid $layer]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
      set want [expr {$high - ($index + 0.5) * $step}]
    } else {
      set tracks [$grid getGridX]
      set want [expr {$low + ($index + 0.5) * $step}]
    }
    set track [lindex $tracks [expr {max(0, [lsearch -sorted -integer -bisect $tracks [expr {int($want)}]])}]]
    switch $edge {
      west  { set location [list 0 [um $track]] }
      east  { set location [list [um [$die xMax]] [um $track]] }
      north { set location [list [um $track] [um [$die yMax]]] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -force_to_die_boundary
    incr index
  }
}

proc ports_named {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    if {$group eq {}} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# West: the transport engine's streams, north to south, over the whole edge
place_edge_pins west [ports_named rx_* tc_* wr_* rs_*] {M4 M6} $core_y0 $core_y1

# East: the command processor's streams beside the command queue
set queue_y1 [expr {$core_ym + $ram_h}]
place_edge_pins east [ports_named cq_* cs_*] {M4 M6} $queue_y0 $queue_y1

# North: control port west of bank 0, scan pairs on both sides of it
set scan_west {}
set scan_east {}
for {set bit 0} {$bit < 16} {incr bit} {
  set pair [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
  if {$bit < 8} { lappend scan_west {*}$pair } else { lappend scan_east {*}$pair }
}
set bank_x3 [expr {$bank_x2 + $ram_w}]
place_edge_pins north [concat $scan_west [ports_named axil_*]] {M5 M7} $core_x0 [expr {$bank_x0 - $halo_x}]
place_edge_pins north $scan_east {M5 M7} [expr {$bank_x3 + $halo_x}] $core_x1

# Clocks, resets and the test controls enter at the middle of the north
# edge, over the channel that splits bank 0, where the root clock gates are
# placed beside them
set middle_x0 [expr {$bank_x0 + 2 * $ram_w + $halo_x}]
set middle_x1 [expr {$bank_x2 - $halo_x}]
place_edge_pins north [ports_named test_mode ctrl_rst_n ctrl_clk core_clk core_rst_n scan_en] {M5 M7} \
  $middle_x0 $middle_x1
puts [format "Clock pins at x %s to %s um, middle of the north edge at %s um" \
  [um $middle_x0] [um $middle_x1] [um [expr {[$die xMax] / 2}]]]

# ============================================================================
# Scan flops
# ============================================================================

# Every plain flop has a scan twin with the same drive and only QN
proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    return ""
  }
  return [$::db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[scan_twin $master] ne ""} {
    lappend flops $inst
  } elseif {[regexp {^(DFFHQx|DFFL|DHL|DLL)} [$master getName]]} {
    error "flop [$inst getName] ([$master getName]) has no scan twin"
  }
}

# Each plain flop becomes its scan twin under the same name. SE goes to
# scan_en now, SI is stitched after the first placement. The reset
# synchronizers keep their flops.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  set name   [$inst getName]
  set twin   [scan_twin [$inst getMaster]]
  set nets   {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "Scan: [llength $flops] flops swapped to their scan twins"

# Clock gates that synthesis added have SE tied low; in shift mode every
# gate must pass the clock, so SE goes to test_mode as in the RTL's own gates
set test_mode [[$block findBTerm test_mode] getNet]
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  set driver [expr {$tie eq "NULL" ? "NULL" : [$tie getFirstDriverInst]}]
  if {$tie ne "NULL" && $driver ne "NULL" && [string match TIELO* [[$driver getMaster] getName]]} {
    $enable disconnect
    $enable connect $test_mode
    incr retied
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  } elseif {$tie ne $test_mode} {
    error "clock gate [$inst getName] has SE on [expr {$tie eq "NULL" ? "nothing" : [$tie getName]}]"
  }
}
puts "Scan: $retied clock gates had SE moved from a tie to test_mode"
global_connect

# ============================================================================
# Results
# ============================================================================

set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [master_area [$inst getMaster]]}]
}
puts [format "Utilization after the floorplan: %.1f%% of %.1f um2" \
  [expr {100 * $used / ($core_w * $core_h)}] [expr {$core_w * $core_h}]]

file mkdir $build/reports
foreach net {VDD VSS} {
  tee -quiet -file $build/reports/1_floorplan_power_grid_$net.rpt "check_power_grid -net $net"
}

write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
