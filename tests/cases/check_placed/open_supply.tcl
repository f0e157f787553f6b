# ===========================================================================
# open_supply.tcl -- bad case: one flop's VDD pin left open
# ===========================================================================

source flow/libraries.tcl
read_db $::env(PLACED_DB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(CASE_DB)
