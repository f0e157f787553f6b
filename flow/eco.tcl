# ===========================================================================
# eco.tcl -- timing repair on the routed database
# ===========================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)
source [file dirname [info script]]/../scripts/layout_reports.tcl
source [file dirname [info script]]/held_nets.tcl

# ---------------------------------------------------------------------------
# Corners and modes
# ---------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl
read_db $build/6_final.odb
source $platform/setRC.tcl

foreach mode {func shift} {
    define_scenes $mode
}
set scenes [lmap scene [get_scenes] { get_name $scene }]
keep_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Sign-off's own extraction when it has run, else this session's. Its files
# are named by corner; the kit's single rule set makes them equal.
set signoff_parasitics $build/../signoff/ferret_iser/parasitics
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
    set signoff_parasitics $::env(SIGNOFF_PARASITICS)
}
set files [lsort [glob -nocomplain $signoff_parasitics/*.spef]]
if {[llength $files]} {
    foreach file $files {
        set matched 0
        foreach corner {ss ff tt} {
            if {[string match -nocase "*${corner}*" [file tail $file]]} {
                foreach scene $scenes {
                    if {[string match "*_$corner" $scene]} { read_spef -corner $scene $file }
                }
                set matched 1
            }
        }
        if {!$matched} { error "eco: $file names none of the corners ss, ff and tt" }
    }
    puts "Parasitics from sign-off: $files"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build/7_eco_before.spef
    write_spef $spef
    read_spef $spef
    puts "Parasitics extracted here: no SPEF in $signoff_parasitics"
}

# The SDC follows the parasitics, because it picks its reference pins by arrival
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

set channel [open $reports/7_eco.rpt w]
report_scene_slacks $channel "Before the ECO"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 5 -hold_margin 5
repair_held_nets ""

# Only new and resized cells move; the rest are held while they are legalized
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

set added   0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts $channel "Cells added $added, resized $resized"

# The touched nets lose their wires and get routes anew
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts $channel "Router violations: $violations"

# ---------------------------------------------------------------------------
# Fill and results
# ---------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db  $build/7_eco.odb
write_def $build/7_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/7_eco.spef
write_spef $spef
read_spef $spef
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    read_sdc -mode $mode $sdc
}
report_scene_slacks $channel "After the ECO, extracted here"
close $channel
