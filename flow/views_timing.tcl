# ===========================================================================
# views_timing.tcl -- Liberty timing view at one corner
# ===========================================================================

# One corner per session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the next level up.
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

set tags {ss SS tt TT ff FF}
if {![dict exists $tags $corner]} {
    error "VIEW_CORNER must be one of [dict keys $tags], not '$corner'"
}
set tag [dict get $tags $corner]

set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $build/6_final.odb

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The model would count the clock port's driving cell into every arc, so the
# functional SDC is read without its set_driving_cell lines
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
set sdc $work/func_without_drivers.sdc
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
    -library_name ${top}_$corner \
    -cell_name    $top \
    $views/${top}_$corner.lib
