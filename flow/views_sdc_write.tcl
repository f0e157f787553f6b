# ===========================================================================
# views_sdc_write.tcl -- hand-off SDC with plain port delays
# ===========================================================================

# Sourced at the end of views_sdc.tcl, which sets build, mode, corner,
# views and work and has written the timer's constraints and arrivals
set project $::env(VIEW_SDC)

proc sdc_lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split [string trimright $text \n] \n]
}

# write_sdc continues long commands over lines
proc sdc_commands {path} {
    set found {}
    set pending ""
    foreach line [sdc_lines $path] {
        if {[string index $line end] eq "\\"} {
            append pending [string range $line 0 end-1]
            continue
        }
        lappend found [regsub -all {\s+} [string trim "$pending$line"] { }]
        set pending ""
    }
    return $found
}

proc port_names {command} {
    set names {}
    foreach {match braced bare} [regexp -all -inline {get_ports \{([^\}]*)\}|get_ports ([^\s\]]+)} $command] {
        lappend names {*}$braced {*}$bare
    }
    return $names
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set commands [sdc_commands $work/${mode}_$corner.raw.sdc]

# {clock {early late register}}
set arrivals {}
foreach line [sdc_lines $work/${mode}_$corner.reference] {
    lassign $line clock_name early late pin_name
    dict set arrivals $clock_name [list $early $late $pin_name]
}

# Exceptions of the project's SDC with the comment block above each; a
# command directly below another shares its comment
set exception_names {set_case_analysis set_false_path set_multicycle_path set_max_delay
                     set_min_delay set_disable_timing set_clock_groups set_sense
                     set_clock_sense set_logic_zero set_logic_one set_logic_dc}
set reasons {}
set comment {}
set previous ""
foreach line [sdc_lines $project] {
    set text [string trim $line]
    if {[string match "#*" $text]} {
        if {$previous ne "comment"} {
            set comment {}
        }
        lappend comment $text
        set previous comment
    } elseif {$text eq ""} {
        set comment {}
        set previous blank
    } else {
        set name [lindex [split $text] 0]
        if {$name in $exception_names && [llength $comment]} {
            lappend reasons [list $name [port_names $text] [join $comment \n]]
        }
        set previous command
    }
}

proc exception_reason {command} {
    set name [lindex [split $command] 0]
    set ports [port_names $command]
    foreach entry $::reasons {
        lassign $entry entry_name entry_ports text
        if {$entry_name ne $name} continue
        set covered 1
        foreach port $ports {
            if {$port ni $entry_ports} {
                set covered 0
            }
        }
        if {$covered} {
            return $text
        }
    }
    error "no written reason in $::project for: $command"
}

# ---------------------------------------------------------------------------
# Hand-off SDC
# ---------------------------------------------------------------------------

# A delay against a reference register counts from that register's clock
# arrival: late for -max, early for -min. With the arrival added, the delay
# counts from the clock's edge at its port.
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*?)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
proc plain_delay {name value clock_name flags} {
    lassign [dict get $::arrivals $clock_name] early late
    set arrival [expr {[string match *-max* $flags] ? $late : $early}]
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    format %.3f [expr {$value + $sign * $arrival}]
}

# write_sdc's own banner gives way to the header below
if {![string match "*Created by write_sdc*" [lindex $commands 1]]} {
    error "unexpected start of $work/${mode}_$corner.raw.sdc"
}
set top [lindex [lsearch -inline -regexp $commands {^current_design }] 1]
set layout [lindex [exec sha256sum $build/6_final.def] 0]
set body {}
set last_reason ""
set plain_count 0
foreach command [lrange $commands 3 end] {
    if {[regexp $delay_pattern $command -> name value clock_name flags objects]} {
        lappend body "$name [plain_delay $name $value $clock_name $flags] -clock \[get_clocks \{$clock_name\}\] $flags$objects"
        incr plain_count
        set last_reason ""
        continue
    }
    if {[lindex [split $command] 0] in $exception_names} {
        set text [exception_reason $command]
        if {$text ne $last_reason} {
            lappend body $text
        }
        set last_reason $text
    } else {
        set last_reason ""
    }
    if {[string match "*-reference_pin*" $command]} {
        error "a reference register is left in: $command"
    }
    lappend body $command
    if {[string match "current_design *" $command]} {
        lappend body "set_operating_conditions -analysis_type on_chip_variation"
    }
}

set tag [string toupper $corner]
set rule "# [string repeat = 75]"
set header [list \
    $rule \
    "# ${top}_${mode}_$corner.sdc -- hand-off constraints, $mode mode at $tag" \
    $rule \
    "" \
    "# Written by flow/views_sdc_write.tcl from $project for the layout whose" \
    "# 6_final.def has SHA-256 $layout." \
    "# Times are in ps and capacitances in fF, the units of the kit's Liberty." \
    "# The clocks are propagated, with the extracted SPEF of the hand-off views." \
    "#" \
    "# The project's port budgets count from the mean clock arrival at the" \
    "# registers. Here each one is a plain delay from the clock's edge at its" \
    "# port: the budget plus the arrival at the register nearest the mean for" \
    "# inputs, the budget less it for outputs. -max delays hold the late" \
    "# arrival and -min delays the early one, at $tag only, so that this file" \
    "# serves setup and hold at $tag and no other corner." \
    "#" \
    [format "# %-10s %-10s %-10s %s" clock early late register]]
dict for {clock_name entry} $arrivals {
    lassign $entry early late pin_name
    lappend header [format "# %-10s %-10.3f %-10.3f %s" $clock_name $early $late $pin_name]
}
lappend header \
    "#" \
    "# Sign-off also runs recovery, removal and clock gating checks" \
    "# (sta_recovery_removal_checks_enabled, sta_gated_clock_checks_enabled)."
if {$mode eq "shift"} {
    lappend header \
        "# With test_mode at 1, OpenSTA passes no rising edge through the kit's" \
        "# clock gates unless their GCLK arcs lose the when condition on ENA and SE." \
        "# Read this mode with such a copy of the sequential Liberty."
}
lappend header ""

set channel [open $views/${top}_${mode}_$corner.sdc w]
puts $channel [join [concat $header $body] \n]
close $channel
puts "${top}_${mode}_$corner.sdc: $plain_count port delays made plain"
