# ===========================================================================
# views_session.tcl -- corner libraries and slack for the SDC sessions
# ===========================================================================

# Sourced with platform, corner and work set

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set tags {ss SS tt TT ff FF}
if {![dict exists $tags $corner]} {
    error "VIEW_CORNER must be one of [dict keys $tags], not '$corner'"
}
set tag [dict get $tags $corner]

# The kit's clock gates pass the clock only under a when condition on ENA
# and SE. OpenSTA then times no rising edge through a gate whose SE is held
# at 1, which leaves the gated registers untimed in shift mode, where
# sign-off times them. A run-time copy of each sequential library without
# that condition on the gates' clock arcs is read instead.
proc gate_arcs_without_condition {source target} {
    set channel [open $source]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set group ""
    set arc ""
    set removed 0
    foreach line $lines {
        if {[regexp {^\s*(\w+)\s*\(} $line -> group]} {
            set arc ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> arc]} {
        } elseif {$group eq "timing" && [string match combinational* $arc]
                  && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
            incr removed
            continue
        }
        lappend kept $line
    }
    if {!$removed} {
        error "$source: no clock gate arc with the expected condition"
    }
    set channel [open $target.part w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    file rename -force $target.part $target
}

file mkdir $work/liberty
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    set sequential asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    gate_arcs_without_condition $lib_dir/$sequential $work/liberty/$sequential
    read_liberty $work/liberty/$sequential
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

# Sign-off also runs recovery, removal and clock gating checks
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ---------------------------------------------------------------------------
# Worst slack, in ps
# ---------------------------------------------------------------------------

proc worst {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $side path [join $args]"
    }
    return $worst
}

# Overall and at the ports, setup and hold
proc write_slack {path} {
    set inputs [all_inputs -no_clocks]
    set figures [dict create \
        setup         [worst max] \
        hold          [worst min] \
        setup_inputs  [worst max -from $inputs] \
        setup_outputs [worst max -to [all_outputs]] \
        hold_inputs   [worst min -from $inputs] \
        hold_outputs  [worst min -to [all_outputs]]]
    set channel [open $path w]
    dict for {name value} $figures {
        puts $channel [format "%-14s %10.3f" $name $value]
    }
    close $channel
}
