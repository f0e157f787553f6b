# ===========================================================================
# views_parasitics.tcl -- hand-off SPEF from the final DEF
# ===========================================================================

# The router's own extraction, with or without the kit's via resistances,
# moved setup slack by 3 to 6 ps against sign-off's parasitics. OpenROAD
# reads the final DEF and extracts with those resistances, as sign-off does.
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set views    $build/views
file mkdir $views

source [file dirname [info script]]/libraries.tcl
read_def $build/6_final.def
set top [[ord::get_db_block] getName]

# ---------------------------------------------------------------------------
# Via resistance
# ---------------------------------------------------------------------------

# The kit's setRC.tcl gives each cut layer in kilohms per cut; the database
# takes ohms
set channel [open $platform/setRC.tcl]
set rules [read $channel]
close $channel
set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rules]
if {![llength $cuts]} {
    error "no via resistance found in $platform/setRC.tcl"
}
foreach {line layer kilohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# The kit has one set of rules, so the three corners' files hold the same values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $views/${top}_$corner.spef
}
