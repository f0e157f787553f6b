# ===========================================================================
# macro_overlap.tcl -- bad case: one macro moved onto another
# ===========================================================================

source flow/libraries.tcl
read_db $::env(PLACED_DB)

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign [[lindex $macros 0] getOrigin] x y
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setOrigin [expr {$x + 1000}] $y
$moved setPlacementStatus FIRM

write_db $::env(CASE_DB)
