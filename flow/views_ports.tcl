# ===========================================================================
# views_ports.tcl -- every port of the abstract against the Liberty views
# ===========================================================================

# Run by OpenSTA; exits 1 on a port without arcs and without a reason that
# the netlist bears out
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set top      $::env(VIEW_TOP)
set mode     $::env(VIEW_MODE)
set corner   ss
set views    $build/views
set work     $build/views_work

# Functional views at three corners, shift-mode views at SS and FF
switch -- $mode {
    func    { set corners {ss tt ff}; set prefix ${top}_;       set report views_ports.rpt }
    shift   { set corners {ss ff};    set prefix ${top}_shift_; set report views_ports_shift.rpt }
    default { error "VIEW_MODE must be func or shift, not '$mode'" }
}

# ---------------------------------------------------------------------------
# Ports without arcs in the views
# ---------------------------------------------------------------------------

# Fields are those of the FERRET-ISER Interface Specification
set reasons {
    supply   {VDD VSS}
             "Supply pins"
    case     {scan_en test_mode}
             "Held constant by case analysis in the mode in which the views are written"
    unread   {axil_araddr[1:0] axil_awaddr[1:0] axil_wstrb[3:0]}
             "The control port takes word addresses and writes whole registers (section 3.4)"
    unread   {rx_tuser[7:6] cs_tdata[15:14] cs_tdata[63:24] tc_tdata[31:26] tc_tdata[63:33]}
             "Reserved fields, ignored on input (sections 3.2, 5.3 and 6.3)"
    unread   {tc_tdata[11:0]}
             "Sequence field of the returned work request identifier, which a report does not use (section 6.3)"
    constant {axil_bresp[0] axil_rresp[1:0]}
             "Every response is OKAY or SLVERR, and reads answer OKAY (section 9)"
    constant {cq_tdata[1]}
             "Descriptor kinds are 0 and 1 (sections 5.1 and 5.2)"
    constant {cq_tdata[31:23] cq_tdata[63:56]}
             "Reserved in both descriptor kinds, driven as 0 (sections 5.1 and 5.2)"
    constant {wr_tdata[171:160]}
             "Low 12 bits of the local offset, a multiple of 4096 (sections 6.1 and 6.2)"
    constant {wr_tdata[236:231] wr_tdata[255:237]}
             "Reserved top of the work request identifier and reserved bits, driven as 0 (section 6.2)"
    constant {rs_tdata[3:0] rs_tdata[95:5] rs_tdata[159:128]}
             "Bytes 0 to 11 and 16 to 19 of every response beat are 0, but for the iSER flag in bit 4 (section 7.1)"
    constant {rs_tkeep[11:0]}
             "Bytes 0 to 11 are valid on every response beat (section 7.1)"
    constant {rs_tuser[39]}
             "Reserved, driven as 0 (section 3.2)"
}

# name[high:low] stands for each bit
proc expand {pattern} {
    if {![regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> base high low]} {
        return [list $pattern]
    }
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\[$bit\]"
    }
    return $names
}

set written {}
foreach {kind patterns text} $reasons {
    foreach pattern $patterns {
        foreach name [expand $pattern] {
            dict set written $name [list $kind $text]
        }
    }
}

# ---------------------------------------------------------------------------
# Abstract pins
# ---------------------------------------------------------------------------

set channel [open $views/$top.lef]
set lef [read $channel]
close $channel
set pins {}
set uses {}
set pin ""
foreach line [split $lef \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN       { set pin [lindex $words 1]; dict set pins $pin {} }
        DIRECTION { if {$pin ne ""} { dict set pins $pin [string tolower [lindex $words 1]] } }
        USE       { if {$pin ne ""} { dict set uses $pin [string tolower [lindex $words 1]] } }
        END       { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
}
if {![dict size $pins]} {
    error "no pin in $views/$top.lef"
}

# ---------------------------------------------------------------------------
# Netlist with the constraints of the views' mode
# ---------------------------------------------------------------------------

sta::suppress_msg 1212
source [file dirname [info script]]/views_session.tcl
read_verilog $views/$top.v
link_design $top
read_sdc $views/${top}_${mode}_$corner.sdc

proc held {port} {
    expr {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}}
}

# The fanout holds the top instance itself, whose name is empty
proc read_by_logic {port} {
    foreach cell [get_fanout -from [get_ports $port] -flat -only_cells] {
        if {[get_full_name $cell] ne ""} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Liberty views
# ---------------------------------------------------------------------------

# {view {port {what it has}}}
set arcs {}
proc note {view port text} {
    dict set ::arcs $view $port [linsert [dict get $::arcs $view $port] end $text]
}

foreach view $corners {
    read_liberty $views/$prefix$view.lib
    set cell [lindex [get_lib_cells $prefix$view/$top] 0]
    if {$cell eq ""} {
        error "$prefix$view.lib holds no cell $top"
    }
    dict set arcs $view {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set members [list $port]
        if {[$port is_bus] || [$port is_bundle]} {
            set members {}
            set iterator [$port member_iterator]
            while {[$iterator has_next]} {
                lappend members [$iterator next]
            }
            $iterator finish
        }
        foreach member $members {
            dict set arcs $view [$member bus_name] {}
        }
    }
    $ports finish
    foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        if {$role eq "Reg Clk to Q"} {
            set role clock-to-output
        }
        set to [[$arc_set to] bus_name]
        if {[$arc_set from] eq "NULL"} {
            note $view $to $role
            continue
        }
        set from [[$arc_set from] bus_name]
        note $view $to "$role $from"
        if {$from ne $to} {
            note $view $from clock
        }
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc summary {entries} {
    join [lsort -unique $entries] ", "
}

set faults {}
set lines [list \
    "Ports of the LEF abstract against the $mode-mode Liberty views [join $corners {, }]" \
    "" \
    [format "%-20s %-8s %-7s %s" port dir result "arcs (same in every view unless listed) or reason"]]
set counts {}
dict for {pin direction} $pins {
    set present {}
    foreach view $corners {
        if {![dict exists $arcs $view $pin]} {
            lappend faults "$pin is not a port of $prefix$view.lib"
            continue
        }
        dict set present $view [summary [dict get $arcs $view $pin]]
    }
    set supply [expr {[dict exists $uses $pin] && [dict get $uses $pin] in {power ground}}]
    if {!$supply && [get_ports -quiet $pin] eq ""} {
        lappend faults "$pin is not a port of the netlist"
    }
    set with_arcs [lmap view [dict keys $present] { if {[dict get $present $view] eq ""} continue; set view }]
    if {[llength $with_arcs] == [llength $corners]} {
        set texts [lsort -unique [dict values $present]]
        if {[llength $texts] == 1} {
            set text [lindex $texts 0]
        } else {
            set text [join [lmap view $corners { string cat [string toupper $view] ": " [dict get $present $view] }] "; "]
        }
        lappend lines [format "%-20s %-8s %-7s %s" $pin $direction arcs $text]
        dict incr counts arcs
        if {[dict exists $written $pin]} {
            lappend lines [format "%-20s %-8s %-7s %s" "" "" note "has arcs, but a reason is still written for it"]
        }
        continue
    }
    if {[llength $with_arcs]} {
        lappend faults "$pin has arcs in [join $with_arcs {, }] only"
    }
    if {![dict exists $written $pin]} {
        lappend lines [format "%-20s %-8s %-7s %s" $pin $direction MISSING "no arc and no written reason"]
        lappend faults "$pin has no arc and no written reason"
        continue
    }
    lassign [dict get $written $pin] kind text
    switch -- $kind {
        supply   { set holds $supply }
        case     { set holds [expr {$direction eq "input" && [held $pin]}] }
        unread   { set holds [expr {$direction eq "input" && ![read_by_logic $pin]}] }
        constant { set holds [expr {$direction eq "output" && [held $pin]}] }
        default  { error "unknown kind $kind" }
    }
    if {!$holds} {
        lappend faults "$pin: the netlist does not bear out its reason ($kind)"
        lappend lines [format "%-20s %-8s %-7s %s" $pin $direction WRONG "$kind: $text"]
        continue
    }
    lappend lines [format "%-20s %-8s %-7s %s" $pin $direction reason "$kind: $text"]
    dict incr counts $kind
}

lappend lines "" "Ports: [dict size $pins]; [join [lmap {kind count} $counts { string cat "$kind $count" }] {, }]" ""
if {[llength $faults]} {
    lappend lines "FAIL" {*}$faults
} else {
    lappend lines "PASS"
}
file mkdir $build/reports
set channel [open $build/reports/$report w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines end-[expr {[llength $faults] + 3}] end] \n]
exit [expr {[llength $faults] > 0}]
