# ===========================================================================
# views_abstract.tcl -- LEF abstract and the signed-off SDC files
# ===========================================================================

set build $::env(FLOW_BUILD)
set views $build/views
file mkdir $views

read_db $build/6_final.odb
set top [[ord::get_db_block] getName]
write_abstract_lef $views/$top.lef

# The SDC files go out as sign-off read them, one for each mode
foreach sdc [glob [file dirname $::env(SDC_FUNC)]/*.sdc] {
    file copy -force $sdc $views/${top}_[file tail $sdc]
}
