# ===========================================================================
# views_sdc_compare.tcl -- hand-off SDC slack against sign-off's
# ===========================================================================

# Run by tclsh. Exits 1 when the hand-off SDC or a shift-mode Liberty view
# moves a figure by more than the tolerance, or when the sign-off report is
# of another layout or other constraints.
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
# An ECO's report also lists its start layout, so the DEF is looked up by
# its own path
set def_key $build/6_final.def
if {![dict exists $inputs $def_key]} {
    lappend faults "$report names no $def_key among its inputs"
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
# Shift-mode Liberty views
# ---------------------------------------------------------------------------

# Each port's worst slack with the view in a wrapper, against the netlist,
# both under the hand-off SDC. The view's tables can leave it a little
# pessimistic at a port, so up to view_pessimism ps of that is listed and
# only more is a fault. Optimism beyond the tolerance is always a fault.
set view_pessimism 15.0
set view_corners {ss ff}
set port_worst {}

# The resets are bounded by a set_max_delay that ignores clock latency. The
# view can only hold a setup arc against its clock pin, which counts the
# insertion delay on the clock side, so their figures are listed but not
# compared.
set clock_free_ports {core_rst_n ctrl_rst_n}

lappend lines \
    "" \
    "Shift-mode Liberty views in a wrapper against the netlist, per port, in ps." \
    "The difference is view less netlist; a view may be up to $view_pessimism ps pessimistic." \
    "" \
    [format "%-7s %-6s %6s %-22s %10s %10s %8s  %s" corner check ports "worst port" netlist view diff result]
foreach corner $view_corners {
    set figures {}
    foreach line [split [string trim [read_text $work/shift_$corner.ports]] \n] {
        if {[llength $line] != 5} {
            error "$work/shift_$corner.ports: cannot read '$line'"
        }
        dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    foreach check {setup hold} column {0 2} {
        set compared 0
        set misses {}
        set worst ""
        set netlist_worst ""
        set compared_worst ""
        set view_worst ""
        dict for {port row} $figures {
            lassign [lrange $row $column [expr {$column + 1}]] netlist view
            if {$netlist ne "-" && ($netlist_worst eq "" || $netlist < $netlist_worst)} {
                set netlist_worst $netlist
            }
            if {$port in $clock_free_ports} continue
            if {($netlist eq "-") != ($view eq "-")} {
                lappend faults "shift $corner $check: $port has slack $netlist in the netlist and $view in the view"
                continue
            }
            if {$netlist eq "-"} continue
            incr compared
            if {$compared_worst eq "" || $netlist < $compared_worst} {
                set compared_worst $netlist
            }
            if {$view_worst eq "" || $view < $view_worst} {
                set view_worst $view
            }
            set difference [expr {$view - $netlist}]
            if {$worst eq "" || abs($difference) > abs([lindex $worst 1])} {
                set worst [list $port $difference $netlist $view]
            }
            if {$difference > $tolerance || -$difference > $view_pessimism} {
                lappend misses "$port [format %.3f $view] ps in the view, [format %.3f $netlist] ps in the netlist"
            }
        }
        foreach miss [lrange $misses 0 4] {
            lappend faults "shift $corner $check: $miss"
        }
        if {[llength $misses] > 5} {
            lappend faults "shift $corner $check: [expr {[llength $misses] - 5}] more ports out of bounds"
        }
        if {!$compared} {
            lappend faults "shift $corner $check: no port compared"
            continue
        }
        lassign $worst port difference netlist view
        set result pass
        if {$difference > $tolerance || -$difference > $view_pessimism} {
            set result FAIL
        } elseif {-$difference > $tolerance} {
            set result pessimistic
        }
        lappend lines [format "%-7s %-6s %6d %-22s %10.3f %10.3f %8.3f  %s" [string toupper $corner] $check \
            $compared $port $netlist $view $difference $result]
        dict set port_worst $corner $check [list $netlist_worst $compared_worst $view_worst]
    }
    foreach port $clock_free_ports {
        if {![dict exists $figures $port]} {
            lappend faults "shift $corner: no figures for $port"
            continue
        }
        lassign [dict get $figures $port] netlist view
        lappend lines [format "%-7s %-6s %6s %-22s %10s %10s %8s  %s" [string toupper $corner] setup - $port \
            $netlist $view - "not compared (max delay without clock latency)"]
    }
}

lappend lines \
    "" \
    "Shift-mode worst slack in ps: sign-off over the whole block, the netlist over" \
    "all its ports and over the ports that are compared, and the view over the" \
    "same ports." \
    "" \
    [format "%-7s %-6s %10s %10s %10s %10s" corner check sign-off "all ports" compared view]
foreach corner $view_corners {
    foreach check {setup hold} {
        if {![dict exists $port_worst $corner $check]} continue
        set key ${check}_slack_shift_[string toupper $corner]_ns
        if {![dict exists $signoff figures $key]} {
            lappend faults "$report has no figure $key"
            continue
        }
        lassign [dict get $port_worst $corner $check] netlist compared view
        lappend lines [format "%-7s %-6s %10.3f %10.3f %10.3f %10.3f" [string toupper $corner] $check \
            [expr {1000.0 * [dict get $signoff figures $key]}] $netlist $compared $view]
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
