# ===========================================================================
# workload_power.tcl -- power of one workload at TT from its activity
# ===========================================================================

# ---------------------------------------------------------------------------
# Typical views, netlist and parasitics
# ---------------------------------------------------------------------------

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                      SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_verilog $::env(POWER_NETLIST)
link_design ferret_iser
read_spef $::env(POWER_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ---------------------------------------------------------------------------
# Activity and power
# ---------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_OUT).annotation
report_power > $::env(POWER_OUT).rpt
report_power -digits 6 -format json > $::env(POWER_OUT).json

# Clock gates, which the timer counts in its clock group when their output
# is a clock
set scene [sta::cmd_scene]
set count 0
set clocked 0
set dynamic 0.0
foreach inst [get_cells -quiet -filter "is_clock_gate==1" *] {
    incr count
    set output [get_pins -of_objects $inst -filter "direction==output"]
    if {[llength $output] == 1 && [sta::is_clock $output]} {
        incr clocked
        lassign [sta::instance_power $inst $scene] internal switching
        set dynamic [expr {$dynamic + $internal + $switching}]
    }
}
set handle [open $::env(POWER_OUT).gates w]
puts $handle "gates $count"
puts $handle "clocked $clocked"
puts $handle "dynamic $dynamic"
close $handle
