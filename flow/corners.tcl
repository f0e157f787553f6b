# ===========================================================================
# corners.tcl -- corners, scenes and cell choices after placement
# ===========================================================================

# SS sets setup and FF hold, in both modes; TT is timed for the clock slew
# limit. SS is read first, so its views give the cells' pins and functions.
# The kit has one set of extraction rules, so every corner gets the same RC.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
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

# The SRAM views are typical only and serve every corner
foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
}

# Scenes of one mode. Shift is timed at SS and FF only.
set mode_corners {func {ss ff tt} shift {ss ff}}

proc define_scenes {mode} {
    set_mode $mode
    foreach corner [dict get $::mode_corners $mode] {
        define_scene ${mode}_$corner -mode $mode -liberty [concat $::libraries($corner) $::srams]
    }
}

# Flops and clock cells stay RVT; fractional and delay cells are left out
proc keep_cells {} {
    set_dont_use {
        *x1p*_ASAP7_75t_*
        *xp*_ASAP7_75t_*
        DFFHQx4_ASAP7_75t_*
        DFFLQ*_ASAP7_75t_*
        DFFASRHQN*_ASAP7_75t_*
        DHL*_ASAP7_75t_*
        DLL*_ASAP7_75t_*
        DFF*_ASAP7_75t_L
        DFF*_ASAP7_75t_SL
        SDF*_ASAP7_75t_L
        SDF*_ASAP7_75t_SL
        ICG*_ASAP7_75t_L
        ICG*_ASAP7_75t_SL
        ICG*DC_ASAP7_75t_R
    }
}
