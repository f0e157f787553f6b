# ===========================================================================
# views_shift.tcl -- shift-mode Liberty timing view at one corner
# ===========================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set views    $build/views
set work     $build/views_work
file mkdir $views $work

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# test_mode holds the SE pin of every clock gate at 1, and the timer then
# passes no clock edge through the kit's gates, so the view would lose every
# gated register. The session reads the copies of the sequential libraries
# without that condition, as the shift-mode SDC check does.
source [file dirname [info script]]/views_session.tcl

read_db $build/6_final.odb

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Without driving cells, as the functional views
set source [open $::env(SDC_SHIFT)]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]

# The writer gives a clock with two source ports one clock pin only, and
# relates the control domain's arcs to core_clk, tens of picoseconds off. The
# scan clock becomes one clock a port here, with the same period and
# waveform, so that each arc is related to its own port.
set scan_clock {^\s*create_clock\s+-name\s+scan_clk\s+-period\s+(\S+)\s+\[get_ports \{core_clk ctrl_clk\}\]\s*$}
set index [lsearch -regexp $kept $scan_clock]
if {$index < 0} {
    error "$::env(SDC_SHIFT) has no scan_clk on core_clk and ctrl_clk"
}
regexp $scan_clock [lindex $kept $index] -> period
set kept [lreplace $kept $index $index \
    "create_clock -name scan_clk      -period $period \[get_ports core_clk\]" \
    "create_clock -name scan_clk_ctrl -period $period \[get_ports ctrl_clk\]"]
set sdc $work/shift_without_drivers.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel

set top [[ord::get_db_block] getName]
read_spef $views/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------

write_timing_model \
    -library_name ${top}_shift_$corner \
    -cell_name    $top \
    $views/${top}_shift_$corner.lib
