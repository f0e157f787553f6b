# ===========================================================================
# views_sdc.tcl -- project constraints resolved at one mode and corner
# ===========================================================================

# Run by OpenROAD, which reads the layout and the project's SDC as sign-off
# does
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)
set views    $build/views
set work     $build/views_work
file mkdir $work

set_thread_count $::env(THREADS)
suppress_message STA 1212

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

source [file dirname [info script]]/views_session.tcl

set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $build/6_final.def
set top [[ord::get_db_block] getName]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The SDC asks for clock arrivals, which fixes each net's reduced model
# before any later load, so the parasitics are read again after it
set spef $views/${top}_$corner.spef
read_spef $spef
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation

# Slack under the project's SDC
write_slack $work/${mode}_$corner.project

# ---------------------------------------------------------------------------
# Constraints as the timer holds them
# ---------------------------------------------------------------------------

write_sdc -no_timestamp -digits 3 $work/${mode}_$corner.raw.sdc

# Reference registers of the port delays
set channel [open $work/${mode}_$corner.raw.sdc]
set lines [split [read $channel] \n]
close $channel
set references {}
foreach line $lines {
    if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin_name]} continue
    if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock_name]} {
        error "no clock in: $line"
    }
    dict set references [list $clock_name $pin_name] 1
}
if {![dict size $references]} {
    error "the timer holds no port delay against a reference register"
}

# Early and late arrival from the clock's rising edge
set channel [open $work/${mode}_$corner.reference w]
foreach key [dict keys $references] {
    lassign $key clock_name pin_name
    set pin   [get_pins $pin_name]
    set clock [lindex [get_clocks $clock_name] 0]
    set edge  [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set times {}
    foreach side {min max} {
        set ends [find_timing_paths -unconstrained -rise_to $pin -path_delay $side]
        if {[llength $ends] != 1} {
            error "no single $side clock path to $pin_name"
        }
        set end [lindex $ends 0]
        set start_clock [get_property $end startpoint_clock]
        if {$start_clock eq "" || [get_name $start_clock] ne $clock_name} {
            error "the $side path to $pin_name does not start at $clock_name"
        }
        lappend times [expr {[sta::time_sta_ui [$end data_arrival_time]] - $edge}]
    }
    puts $channel [format "%-10s %10.3f %10.3f %s" $clock_name {*}$times $pin_name]
}
close $channel

source [file dirname [info script]]/views_sdc_write.tcl
