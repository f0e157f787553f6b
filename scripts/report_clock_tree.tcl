# ===========================================================================
# report_clock_tree.tcl -- clock tables of the final layout
# ===========================================================================

# Run by the layout tool on FLOW_BUILD/6_final.odb and its extracted
# parasitics; writes FLOW_BUILD/reports/6_final_clock.rpt with latency per
# branch, port-register offsets per interface and clock slew, in each mode
# at each corner.
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/layout_reports.tcl

# ---------------------------------------------------------------------------
# Corners and modes
# ---------------------------------------------------------------------------

set lib_dir $platform/lib/NLDM
set srams   {fakeram_256x64 fakeregfile_64x64}
foreach {corner tag} {ss SS ff FF tt TT} {
    set libraries($corner) {}
    foreach vt {RVT LVT SLVT} {
        foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty $lib_dir/asap7sc7p5t_$name
            lappend libraries($corner) $lib_dir/asap7sc7p5t_$name
        }
    }
}
foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
}

read_db $build/6_final.odb

# Parasitics before the SDC, which picks its reference pins by arrival
foreach mode {func shift} {
    set_mode $mode
    foreach corner {ss tt ff} {
        define_scene ${mode}_$corner -mode $mode -liberty [concat $libraries($corner) $srams]
        read_spef -corner ${mode}_$corner $build/6_final_$corner.spef
    }
}
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

set worst [::clock_report::write $build/reports/6_final_clock.rpt \
               {func_ss func_tt func_ff shift_ss shift_tt shift_ff}]
lassign $worst scene clock prefix offset
puts [format "Largest port-register offset from the mean: %.1f ps (%s, %s, %s)" $offset $prefix $clock $scene]
