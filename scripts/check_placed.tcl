# ===========================================================================
# check_placed.tcl -- constraints, macros and supplies of the placed block
# ===========================================================================

source [file dirname [info script]]/../flow/libraries.tcl
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set out   $::env(CHECK_OUT)
file mkdir $out

set failures {}
proc verdict {name faults} {
  if {[llength $faults] == 0} {
    puts "check $name: pass"
    return
  }
  puts "check $name: FAIL ([llength $faults])"
  foreach fault [lrange $faults 0 19] { puts "    $fault" }
  lappend ::failures $name
}

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------

with_output_to_variable sdc_text { read_sdc $::env(CHECK_SDC) }
set faults {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {WARNING|ERROR|not found|does nothing} $line]} { lappend faults [string trim $line] }
}
verdict constraints_match $faults

# ---------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ---------------------------------------------------------------------------

with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
}
set faults {}
foreach line [split $setup_text "\n"] {
  if {[string trim $line] ne ""} { lappend faults [string trim $line] }
}
verdict constrained $faults

# Only the resets are asynchronous inputs, bounded by set_max_delay
with_output_to_variable input_text { check_setup -verbose -no_input_delay }
set faults {}
foreach line [split $input_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning: There are*" $name]} continue
  if {$name ni {core_rst_n ctrl_rst_n}} { lappend faults "no input delay: $name" }
}
verdict input_delays $faults

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "$name is rotated ([$inst getOrient])"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name at $x $y is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $macros] != 12} { lappend faults "[llength $macros] macros, not 12" }
verdict macros $faults

set faults {}
if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
  lappend faults $message
}
verdict placement $faults

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
    lappend faults "$net: $message"
  }
}
verdict supplies $faults

# ---------------------------------------------------------------------------

if {[llength $failures]} {
  error "placed-design checks failed: $failures"
}
puts "placed-design checks passed"
