# ============================================================================
# place.tcl  Placement, scan stitching and design repair
# ============================================================================

source [file dirname [info script]]/libraries.tcl
read_db $::env(FLOW_BUILD)/1_floorplan.odb
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# ============================================================================
# Settings
# ============================================================================

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7

file mkdir $build/reports
check_setup -verbose > $build/reports/2_global_place_check_setup.rpt

# Weak and fractional drives are left out, as in the kit's own flow, and
# repair adds no scan flops or clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density 0.70

# ============================================================================
# Scan stitching
# ============================================================================

# The clock port behind a flop, through the clock gates and any buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} {
      error "clock of [[$iterm getInst] getName] passes [[$inst getMaster] getName]"
    }
    set net [$input getNet]
  }
  error "clock of [[$iterm getInst] getName] is deeper than 32 cells"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock domain; the synchronizers' flops have no scan input
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  lassign [centre $inst] x y
  dict lappend domains $clock [list $inst $x $y]
}

# Chains are shared out between the domains so that the longest is as
# short as it can be
set chain_count 16
set clocks [lsort [dict keys $domains]]
if {[llength $clocks] != 2} { error "expected two clock domains, found $clocks" }
lassign $clocks first second
set first_count  [llength [dict get $domains $first]]
set second_count [llength [dict get $domains $second]]
set best ""
for {set chains 1} {$chains < $chain_count} {incr chains} {
  set longest [expr {max(ceil(double($first_count) / $chains), ceil(double($second_count) / ($chain_count - $chains)))}]
  if {$best eq "" || $longest < $best} {
    set best $longest
    set first_chains $chains
  }
}
set shares [dict create $first $first_chains $second [expr {$chain_count - $first_chains}]]

# Each domain is cut into upright stripes of equal flop count. A chain runs
# down the west half of its stripe and back up the east half, so that it
# starts and ends near the scan ports on the north edge.
set chains {}
foreach clock $clocks {
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  set stripes [dict get $shares $clock]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $flops [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up   [lsort -integer -increasing -index 2 [lrange $members $half end]]
    set order {}
    foreach entry [concat $down $up] { lappend order [lindex $entry 0] }
    lappend chains [list [lindex $members 0 1] $clock $order]
  }
}

# Chains take the scan ports in the order of their stripes from west to east
proc port_x {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
  lappend ports [list $bit [port_x "scan_in\[$bit\]"]]
}
set ports  [lsort -integer -index 1 $ports]
set chains [lsort -integer -index 0 $chains]

proc net_of {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$::block makeNewNetName]]
    $term connect $net
  }
  return $net
}

# SDFH has only QN, and QN drives the next SI directly, so every stage
# inverts; the record at the end of this stage gives each chain's parity
foreach port $ports entry $chains {
  set bit [lindex $port 0]
  lassign $entry - clock order
  set previous [net_of [$block findBTerm "scan_in\[$bit\]"]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }
  set output [$block findBTerm "scan_out\[$bit\]"]
  set tie [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] <= 1} {
    foreach term [$tie getITerms] { odb::dbInst_destroy [$term getInst] }
    odb::dbNet_destroy $tie
  }
  puts [format "  scan chain %2d  %-9s %5d flops" $bit $clock [llength $order]]
}

# The chains follow the placement and add no cells, so the placement is kept
# as it is
write_db      $build/2_global_place.odb
write_def     $build/2_global_place.def
write_verilog $build/2_global_place.v

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches gets a buffer of its own at its pin. buffer_ports
# leaves out the clock inputs, whose root gates the tree builder takes, and
# the ports held by case analysis, which get theirs from insert_buffer.
set port_buffer BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name {scan_en test_mode} {
  set box [[$block findBTerm $name] getBBox]
  set location [list [expr {[$box xCenter] / double([$block getDefUnits])}] \
                     [expr {[$box yCenter] / double([$block getDefUnits])}]]
  insert_buffer -buffer_cell $port_buffer -net $name -location $location \
    -buffer_name ${name}_port -net_name ${name}_port
}

# A layout may hold each port buffer at its pin. The timing-driven placement
# can rebuffer a port beside a far load before buffer_ports runs, and design
# repair can do so after it, so that the port drives a long wire of its own:
# in the compact outline rx_tdata[232] reached a buffer 116 um away, and the
# port's shift-mode Liberty view read 9 ps more hold slack than the netlist.
# Each port's own buffer moves beside its pin and is kept there.
if {[info exists ::env(PORT_BUFFERS_HELD)] && $::env(PORT_BUFFERS_HELD)} {
  set core [$block getCoreArea]
  set held_buffers 0
  set moved_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffer ""
    set iterms [$net getITerms]
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {([$bterm getIoType] eq "INPUT" && [llength $iterms] == 1) || [$iterm isOutputSignal]} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} continue
    set pin [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$buffer getLocation] old_x old_y
    if {abs($old_x - $x) + abs($old_y - $y) > 5 * [$block getDbUnitsPerMicron]} {
      $buffer setLocation $x $y
      incr moved_buffers
    }
    $buffer setDoNotTouch 1
    incr held_buffers
  }
  puts "Port buffers held at their pins: $held_buffers, of which $moved_buffers moved there"
}

# ============================================================================
# Design repair
# ============================================================================

# Nets under case analysis keep every load, so scan_en and test_mode would
# get no buffer tree; their analysis is lifted while repair runs and then
# put back as the SDC had it
set held {}
foreach port [get_ports {scan_en test_mode}] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held $port $value
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
repair_design
foreach {port value} $held {
  set_case_analysis $value $port
}

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose -report_file $build/reports/3_detail_place_check_placement.rpt

write_db      $build/3_detail_place.odb
write_def     $build/3_detail_place.def
write_verilog $build/3_detail_place.v

# ============================================================================
# Scan record
# ============================================================================

# The next scan input or scan port behind a net, through the buffers and
# inverters that repair put in, with the inverters counted
proc scan_successor {net} {
  set pending [list $net 0]
  while {$pending ne {}} {
    set pending [lassign $pending net inversions]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        return [list flop $inst $inversions]
      }
      if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $master]}]
      }
    }
  }
  error "scan path from [$net getName] ends nowhere"
}

# Each flop stores the bit shifted in from scan_in inverted by the parity
# given beside it; scan_out carries it inverted by the chain's parity
set record [open $build/scan_chains.txt w]
puts $record "# chain BIT CLOCK LENGTH PARITY, then POSITION PARITY FLOP from scan_in to scan_out"
for {set bit 0} {$bit < $chain_count} {incr bit} {
  set lines {}
  set parity 0
  set position 0
  lassign [scan_successor [[$block findBTerm "scan_in\[$bit\]"] getNet]] kind next inversions
  while {$kind eq "flop"} {
    set parity [expr {($parity + $inversions) % 2}]
    lappend lines "  $position $parity [$next getName]"
    set clock [clock_root [$next findITerm CLK]]
    set parity [expr {1 - $parity}]
    incr position
    lassign [scan_successor [[$next findITerm QN] getNet]] kind next inversions
  }
  if {[$next getName] ne "scan_out\[$bit\]"} { error "chain $bit ends at [$next getName]" }
  set parity [expr {($parity + $inversions) % 2}]
  puts $record "chain $bit $clock $position $parity"
  puts $record [join $lines \n]
}
close $record

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
puts [format "Utilization after placement: %.1f%%" [expr {100.0 * $used / ([$core dx] * [$core dy])}]]
