# ===========================================================================
# views_sdc_check.tcl -- hand-off SDC read back in a plain timer
# ===========================================================================

# Run by OpenSTA on the hand-off files alone: netlist, Liberty of the
# corner, SPEF and SDC
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set top      $::env(VIEW_TOP)
set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)
set views    $build/views
set work     $build/views_work
file mkdir $work

sta::suppress_msg 1212

source [file dirname [info script]]/views_session.tcl

read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef
read_sdc $views/${top}_${mode}_$corner.sdc

write_slack $work/${mode}_$corner.handoff
