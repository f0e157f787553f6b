# ===========================================================================
# synth.tcl -- gatesyn synthesis of ferret_iser
# ===========================================================================

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set out        $::env(SYNTH_OUT)
set platform   $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries at the slow corner
# ---------------------------------------------------------------------------

# RVT comes first, so it gives the units and the flops and clock gates.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The SRAM libraries are in ns and pF, so they come after the cells.
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# ---------------------------------------------------------------------------
# Cells kept out
# ---------------------------------------------------------------------------

# Flops are mapped only to DFFHQN, whose scan twin SDFH the scan step swaps in.
# Flops and clock gates stay RVT. The reset synchronizers' DFFASRHQN cells are
# instantiated by the RTL and are never inferred, since no other flop has an
# asynchronous reset.
set_dont_use {
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_*
    DFFLQ*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    DHL*_ASAP7_75t_*
    DLL*_ASAP7_75t_*
    DFF*_ASAP7_75t_L
    DFF*_ASAP7_75t_SL
    ICG*_ASAP7_75t_L
    ICG*_ASAP7_75t_SL
    ICG*DC_ASAP7_75t_R
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set parameters {}
foreach setting [split [string trim $::env(SYNTH_PARAMETERS)]] {
    if {$setting ne ""} { lappend parameters -parameter $setting }
}
# Assertions are for simulation only
read_rtl -top $top -ignore_assertions {*}$parameters {*}$sources

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -effort medium -stages $out/hints

write_netlist $out/ferret_iser.v
write_hints $out/hints

report_results                   > $out/results.rpt
report_cell_usage                > $out/cells.rpt
report_estimate -path_count 20   > $out/estimate.rpt
report_checks -path_count 20     > $out/paths.rpt
report_self_check -steps         > $out/self_check.rpt
