# ===========================================================================
# ir_drop.tcl -- static IR drop of both rails, with the maps
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(IR_OUT)
set supply   $::env(IR_SUPPLY)
set scale    $::env(IR_SCALE)
set limit    $::env(IR_LIMIT)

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
# Grid resistance
# ---------------------------------------------------------------------------

# The kit's technology LEF has no resistance, and the platform's values stop
# at M7; M8 and M9 take the extraction rules' values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------

# Each bump feeds its rail through a square as wide as the M9 strap under it.
# The solver ties a source only to the grid nodes that lie inside its shape,
# and drops it without a word when there are none, so a point-sized source
# feeds nothing wherever it falls between two nodes of the strap.
set block [ord::get_db_block]
set m9 [[[ord::get_db] getTech] findLayer M9]
set handle [open $::env(IR_SOURCES)]
set sources [read $handle]
close $handle
set bumps {}
foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net\\s*=\\s*(\\\[.*\\\])\\s*\$" $sources -> points]} {
        error "no sources for $net in $::env(IR_SOURCES)"
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach {layer x y} [regexp -all -inline {"M9"|[-0-9.]+} $points] {
        set x [expr {round($x * 1000)}]
        set y [expr {round($y * 1000)}]
        set strap {}
        foreach candidate $straps {
            lassign $candidate x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set strap $candidate
                break
            }
        }
        if {$strap eq ""} {
            error "no M9 strap of $net under the source at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
        }
        lassign $strap x0 y0 x1 y1
        if {[info exists ::env(IR_SOURCE_SIZE)] && $::env(IR_SOURCE_SIZE) ne ""} {
            set half [expr {round($::env(IR_SOURCE_SIZE) * 500)}]
            set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        } elseif {$x1 - $x0 <= $y1 - $y0} {
            set half [expr {($x1 - $x0) / 2}]
            set box [list $x0 [expr {max($y0, $y - $half)}] $x1 [expr {min($y1, $y + $half)}]]
        } else {
            set half [expr {($y1 - $y0) / 2}]
            set box [list [expr {max($x0, $x - $half)}] $y0 [expr {min($x1, $x + $half)}] $y1]
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 {*}$box
        $bpin setPlacementStatus FIRM
        lappend bumps $net [expr {$x / 1000.0}] [expr {$y / 1000.0}]
        puts "IR source $net [expr {$x / 1000.0}] [expr {$y / 1000.0}] [lmap value $box {expr {$value / 1000.0}}]"
    }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ---------------------------------------------------------------------------
# Drop at full load and at the scaled load
# ---------------------------------------------------------------------------

# The grid analysis adds a power given for an instance to the one that it
# takes from the timer, so the scaled load adds the excess alone. Every
# analysis is printed, so that the drops can be compared.
set scene [sta::cmd_scene]
set loads {}
set full_power 0.0
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    if {$power > 0} {
        lappend loads [[sta::sta_to_db_inst $inst] getName] $power
        set full_power [expr {$full_power + $power}]
    }
}
puts "IR load full $full_power"

foreach net {VDD VSS} {
    puts "IR analysis $net full"
    analyze_power_grid -net $net -voltage_file $out/${net}_full.csv -enable_em -em_outfile $out/${net}_full_current.csv
}
foreach {name power} $loads {
    set_pdnsim_inst_power -inst $name -power [expr {($scale - 1.0) * $power}]
}
foreach net {VDD VSS} {
    puts "IR analysis $net scaled"
    analyze_power_grid -net $net -voltage_file $out/${net}_scaled.csv
}

# Worst cell pin of each analysis
set worst {}
foreach {net phase} {VDD full VSS full VDD scaled VSS scaled} {
    set handle [open $out/${net}_$phase.csv]
    gets $handle
    set peak -1.0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $peak} {
            set peak $drop
            set place [list $x $y [string map {\\ {}} $inst]]
        }
    }
    close $handle
    if {$phase eq "scaled"} {
        dict set worst $net [list $peak {*}$place]
    }
    puts "IR worst $net $phase $peak [join $place { }]"
}

# ---------------------------------------------------------------------------
# Maps at the scaled load
# ---------------------------------------------------------------------------

# Heat map of the drop at the cells' rails, with the bumps of both rails,
# the worst pin and the figures below the die
proc draw {} {
    global block bumps worst out supply scale limit full_power
    set die [$block getDieArea]
    set width [expr {[$die xMax] / 1000.0}]
    set height [expr {[$die yMax] / 1000.0}]

    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop GridX 4
    gui::set_heatmap IRDrop GridY 4
    gui::set_heatmap IRDrop ShowLegend 1

    foreach net {VDD VSS} {
        gui::set_heatmap IRDrop Net $net
        gui::set_heatmap IRDrop rebuild
        gui::clear_labels
        foreach {rail x y} $bumps {
            if {$rail eq $net} {
                add_label -position [list $x $y] -anchor center -color white -size 14 "\u25a0"
            } else {
                add_label -position [list $x $y] -anchor center -color white -size 14 "\u25cb"
            }
        }
        lassign [dict get $worst $net] drop x y inst
        add_label -position [list $x $y] -anchor center -color magenta -size 20 "\u2715"

        set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        set lines [list \
            [format "%s at %.2f x full-load power (%.2f mW, TT, %.2f V)" $net $scale \
                 [expr {1000 * $scale * $full_power}] $supply] \
            [format "Worst drop %.2f mV (%.2f%%) at (%.2f, %.2f) um, %s" \
                 [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $x $y $inst] \
            [format "Limit %.1f mV (%.0f%%)   \u25a0 %s bump   \u25cb %s bump   \u2715 worst pin" \
                 [expr {1000 * $limit * $supply}] [expr {100 * $limit}] $net $other]]
        set row -5.0
        foreach text $lines {
            add_label -position [list 0 $row] -anchor "left center" -color white -size 11 $text
            set row [expr {$row - 5.0}]
        }
        save_image -area [list -2 [expr {$row - 6.0}] [expr {$width + 2}] [expr {$height + 2}]] -width 900 \
            $out/ir_map_$net.png
    }
}
gui::show draw false
