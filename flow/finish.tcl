# ===========================================================================
# finish.tcl -- fill, final netlist, parasitics, GDS and picture
# ===========================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set reports  $build/reports
set scripts  [file normalize [file dirname [info script]]/../scripts]
file mkdir $reports

set_thread_count $::env(THREADS)

read_db $build/5_2_eco.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fill only: decap cells placed after routing can break spacing to
# wires. Each threshold voltage gets fill of its own flavour beside it, the
# half-site cell closes every gap, and the taps stay as placed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Every site of every row is covered; all cells of the kit are one row high
set block      [ord::get_db_block]
set row_sites  0
set site_width 0
foreach row [$block getRows] {
    incr row_sites [$row getSiteCount]
    set site_width [[$row getSite] getWidth]
}
set cell_sites 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_sites [expr {[$master getWidth] / $site_width}]
}
if {$cell_sites != $row_sites} {
    error "fill: cells cover $cell_sites of $row_sites sites"
}

# ---------------------------------------------------------------------------
# Database and netlist
# ---------------------------------------------------------------------------

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit has one set of rules, so each corner's file holds the same values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $build/6_final_$corner.spef
}

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

set lef_dir $platform/lef
set lefs [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram_256x64.lef \
    $lef_dir/fakeregfile_64x64.lef]
set gds [list \
    $platform/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform/gds/asap7sc7p5t_28_SL_220121a.gds]

# The SRAMs have no layout in the kit and stay empty cells
exec klayout -zz -r $scripts/merge_gds.py \
    -rd tech=$platform/KLayout/asap7.lyt \
    -rd def=$build/6_final.def \
    -rd lefs=$lefs \
    -rd gds=$gds \
    -rd top=[$block getName] \
    -rd empty=fake(ram|regfile)_.* \
    -rd out=$build/6_final.gds \
    >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

set ::env(LAYOUT_DEF)      $build/6_final.def
set ::env(LAYOUT_PNG)      $build/6_final.png
set ::env(LAYOUT_WIDTH)    800
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit $scripts/layout_picture.tcl >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set channel [open $reports/6_final.rpt w]
puts $channel "Rows filled: $cell_sites of $row_sites sites"
with_output_to_variable text {
    report_design_area
    report_cell_usage
}
puts $channel $text
close $channel
