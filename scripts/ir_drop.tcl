# ===========================================================================
# ir_drop.tcl -- static IR drop of both rails, with the full-load maps
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(IR_OUT)

# ---------------------------------------------------------------------------
# Layout, typical views, parasitics and the full-load activity
# ---------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                      SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_def $::env(IR_DEF)
read_spef $::env(IR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
report_power

# ---------------------------------------------------------------------------
# Grid resistance and feed points
# ---------------------------------------------------------------------------

# The kit's technology LEF has no resistance, and the platform's values stop
# at M7; M8 and M9 take the extraction rules' values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each bump feeds its rail at one point on the M9 strap under it, so the
# rail's own pins are replaced by a 0.1 um square at each point
set block [ord::get_db_block]
set m9 [[[ord::get_db] getTech] findLayer M9]
set handle [open $::env(IR_SOURCES)]
set sources [read $handle]
close $handle
foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net\\s*=\\s*(\\\[.*\\\])\\s*\$" $sources -> points]} {
        error "no sources for $net in $::env(IR_SOURCES)"
    }
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set count 0
    foreach {layer x y} [regexp -all -inline {"M9"|[-0-9.]+} $points] {
        set x [expr {round($x * 1000)}]
        set y [expr {round($y * 1000)}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [expr {$x - 50}] [expr {$y - 50}] [expr {$x + 50}] [expr {$y + 50}]
        $bpin setPlacementStatus FIRM
        incr count
    }
    puts "IR sources $net $count"
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ---------------------------------------------------------------------------
# Drop at full load, at the scaled load, and at full load again for the maps
# ---------------------------------------------------------------------------

# The grid analysis adds a power given for an instance to the one that it
# takes from the timer, so the scaled load adds the excess alone. Every
# analysis is printed, so that the drops can be compared.
set scene [sta::cmd_scene]
set loads {}
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    if {$power > 0} {
        lappend loads [[sta::sta_to_db_inst $inst] getName] $power
    }
}

set scale 1.25
foreach {phase excess} [list full 0.0 scaled [expr {$scale - 1.0}] maps 0.0] {
    if {$phase ne "full"} {
        foreach {name power} $loads {
            set_pdnsim_inst_power -inst $name -power [expr {$excess * $power}]
        }
    }
    foreach net {VDD VSS} {
        puts "IR analysis $net $phase"
        analyze_power_grid -net $net -voltage_file $out/${net}_$phase.csv
    }
}

# Full-load maps at the cells' rails
proc draw {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop GridX 4
    gui::set_heatmap IRDrop GridY 4
    gui::set_heatmap IRDrop ShowLegend 1
    foreach net {VDD VSS} {
        gui::set_heatmap IRDrop Net $net
        gui::set_heatmap IRDrop rebuild
        save_image -width 900 $::out/ir_map_$net.png
    }
}
gui::show draw false
