# ============================================================================
# libraries.tcl  ASAP7 views and wire values for every stage
# ============================================================================

set platform $::env(PLATFORM_DIR)

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# ---------------------------------------------------------------------------
# Slow corner timing views
# ---------------------------------------------------------------------------
foreach flavor {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
