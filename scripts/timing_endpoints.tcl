# ===========================================================================
# timing_endpoints.tcl -- worst endpoints of a final layout, per scene
# ===========================================================================

set build  $::env(FLOW_BUILD)
set output $::env(ENDPOINTS_OUT)
set count  200

source [file dirname [info script]]/../flow/corners.tcl
read_db $build/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
foreach mode {func shift} {
    define_scenes $mode
}
foreach corner {ss tt ff} {
    foreach mode {func shift} {
        if {$corner in [dict get $mode_corners $mode]} {
            read_spef -corner ${mode}_$corner $build/6_final_$corner.spef
        }
    }
}
read_sdc -mode func  $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# One line an endpoint: scene, check, endpoint, slack (ps), start, capture clock
set channel [open $output w]
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count $count \
                       -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
            set end   [get_full_name [get_property $path endpoint]]
            set start [get_full_name [get_property $path startpoint]]
            set clock [get_property $path endpoint_clock]
            set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
            puts $channel [join [list $scene $check $end [format %.2f [get_property $path slack]] $start $clock] \t]
        }
    }
}
close $channel
