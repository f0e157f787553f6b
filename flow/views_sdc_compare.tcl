# ===========================================================================
# views_sdc_compare.tcl -- hand-off SDC slack against sign-off's
# ===========================================================================

# Run by tclsh. Exits 1 when the hand-off SDC moves a figure by more than
# the tolerance, or when the sign-off report is of another layout or other
# constraints.
package require json

set build     $::env(FLOW_BUILD)
set report    $::env(SIGNOFF_REPORT)
set work      $build/views_work
set tolerance 5.0
set modes     {func shift}
set corners   {ss tt ff}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc figures {path} {
    set found {}
    foreach line [split [string trim [read_text $path]] \n] {
        lassign $line name value
        if {![string is double -strict $value]} {
            error "$path: cannot read '$line'"
        }
        dict set found $name $value
    }
    return $found
}

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

set lines {}
set faults {}

# ---------------------------------------------------------------------------
# Sign-off report
# ---------------------------------------------------------------------------

set signoff [json::json2dict [read_text $report]]
set inputs [dict get $signoff inputs]
set def_key [lsearch -inline -glob [dict keys $inputs] */6_final.def]
if {$def_key eq ""} {
    lappend faults "$report names no 6_final.def among its inputs"
} elseif {[dict get $inputs $def_key] ne [sha256 $build/6_final.def]} {
    lappend faults "$report is of another layout than $build/6_final.def"
}
foreach mode $modes {
    set sdc $::env(SDC_[string toupper $mode])
    if {![dict exists $inputs $sdc]} {
        lappend faults "$report names no $sdc among its inputs"
    } elseif {[dict get $inputs $sdc] ne [sha256 $sdc]} {
        lappend faults "$report was run with another $sdc"
    }
}

lappend lines \
    "Hand-off SDC read back in OpenSTA against sign-off" \
    "" \
    "Sign-off report:  $report (verdict [dict get $signoff verdict])" \
    "Layout:           $build/6_final.def" \
    "Tolerance:        $tolerance ps" \
    "" \
    "Worst slack in ps. Sign-off is the report's figure; project is the" \
    "project's SDC in the resolving session; hand-off is the hand-off SDC" \
    "read alone. The difference is hand-off less sign-off." \
    "" \
    [format "%-6s %-7s %-6s %10s %10s %10s %8s  %s" mode corner check sign-off project hand-off diff result]

# ---------------------------------------------------------------------------
# Overall slack
# ---------------------------------------------------------------------------

foreach mode $modes {
    foreach corner $corners {
        set project [figures $work/${mode}_$corner.project]
        set handoff [figures $work/${mode}_$corner.handoff]
        foreach check {setup hold} {
            set key ${check}_slack_${mode}_[string toupper $corner]_ns
            if {![dict exists $signoff figures $key]} {
                lappend faults "$report has no figure $key"
                continue
            }
            set reference [expr {1000.0 * [dict get $signoff figures $key]}]
            set difference [expr {round(1000 * ([dict get $handoff $check] - $reference)) / 1000.0}]
            set result pass
            if {abs($difference) > $tolerance} {
                set result FAIL
                lappend faults "$mode $corner $check: hand-off [dict get $handoff $check] ps, sign-off $reference ps"
            }
            lappend lines [format "%-6s %-7s %-6s %10.3f %10.3f %10.3f %8.3f  %s" $mode [string toupper $corner] \
                $check $reference [dict get $project $check] [dict get $handoff $check] $difference $result]
        }
    }
}

# ---------------------------------------------------------------------------
# Port paths
# ---------------------------------------------------------------------------

# The report gives no figure for port paths, so these are held to the
# project's SDC in the same parasitics and libraries
lappend lines \
    "" \
    "Worst slack of port paths in ps. The difference is hand-off less project." \
    "" \
    [format "%-6s %-7s %-14s %10s %10s %8s  %s" mode corner paths project hand-off diff result]
foreach mode $modes {
    foreach corner $corners {
        set project [figures $work/${mode}_$corner.project]
        set handoff [figures $work/${mode}_$corner.handoff]
        foreach name {setup_inputs setup_outputs hold_inputs hold_outputs} {
            set difference [expr {round(1000 * ([dict get $handoff $name] - [dict get $project $name])) / 1000.0}]
            set result pass
            if {abs($difference) > $tolerance} {
                set result FAIL
                lappend faults "$mode $corner $name: hand-off [dict get $handoff $name] ps, project [dict get $project $name] ps"
            }
            lappend lines [format "%-6s %-7s %-14s %10.3f %10.3f %8.3f  %s" $mode [string toupper $corner] \
                $name [dict get $project $name] [dict get $handoff $name] $difference $result]
        }
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

lappend lines ""
if {[llength $faults]} {
    lappend lines "FAIL" {*}$faults
} else {
    lappend lines "PASS"
}
file mkdir $build/reports
set channel [open $build/reports/views_sdc.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $faults] > 0}]
