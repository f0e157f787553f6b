# ===========================================================================
# whatif_timing.tcl -- a final layout timed under other constraints
# ===========================================================================

set build  $::env(FLOW_BUILD)
set output $::env(WHATIF_OUT)

source [file dirname [info script]]/../flow/corners.tcl
set corner $::env(WHATIF_CORNER)
read_db $build/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# One corner a session, so that no scene takes another corner's delays
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [concat $::libraries($corner) $::srams]
    read_spef -corner ${mode}_$corner $build/6_final_$corner.spef
}
read_sdc -mode func  $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# ---------------------------------------------------------------------------
# Every endpoint's worst path
# ---------------------------------------------------------------------------

# One line an endpoint: scene, check, endpoint, slack (ps), startpoint,
# launch clock, capture clock
proc clock_name {clock} {
    expr {$clock eq "" ? "-" : [get_name $clock]}
}

set channel [open $output.tsv w]
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
        foreach path $paths {
            puts $channel [join [list $scene $check \
                [get_full_name [get_property $path endpoint]] \
                [format %.2f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] \
                [clock_name [get_property $path startpoint_clock]] \
                [clock_name [get_property $path endpoint_clock]]] \t]
        }
    }
}
close $channel

# ---------------------------------------------------------------------------
# Worst paths in full
# ---------------------------------------------------------------------------

set channel [open $output.rpt w]
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    foreach delay {max min} {
        with_output_to_variable text {
            report_checks -scenes $scene -path_delay $delay -group_path_count 3 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1
        }
        puts $channel $text
    }
}
close $channel
