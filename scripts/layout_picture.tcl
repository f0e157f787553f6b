# ============================================================================
# layout_picture.tcl  PNG of a layout from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

set width 800
if {[info exists ::env(LAYOUT_WIDTH)]} { set width $::env(LAYOUT_WIDTH) }

# Cells, macros and blockages; the wires and supply straps would hide them
proc draw {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  save_image -width $::width $::env(LAYOUT_PNG)
}

gui::show draw false
