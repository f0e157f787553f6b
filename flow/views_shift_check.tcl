# ===========================================================================
# views_shift_check.tcl -- shift-mode Liberty view against the netlist
# ===========================================================================

# Run by OpenSTA on the hand-off files alone. The view is timed inside a
# wrapper with the block's ports, then the netlist with its SPEF, both with
# the hand-off SDC of the corner. The view comes first, because once the
# netlist is read its module takes the place of the view's cell.
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set top      $::env(VIEW_TOP)
set corner   $::env(VIEW_CORNER)
set views    $build/views
set work     $build/views_work
set sdc      $views/${top}_shift_$corner.sdc
file mkdir $work

sta::suppress_msg 1212

source [file dirname [info script]]/views_session.tcl

# Worst setup and hold slack of each port, in ps; "-" for none
proc port_slacks {} {
    set found {}
    foreach port [all_inputs -no_clocks] {
        dict set found [get_full_name $port] [list [port_worst max -from $port] [port_worst min -from $port]]
    }
    foreach port [all_outputs] {
        dict set found [get_full_name $port] [list [port_worst max -to $port] [port_worst min -to $port]]
    }
    return $found
}

proc port_worst {side args} {
    set worst -
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "-" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ---------------------------------------------------------------------------
# View in a wrapper
# ---------------------------------------------------------------------------

set library ${top}_shift_$corner
read_liberty $views/$library.lib
set cell [lindex [get_lib_cells $library/$top] 0]
if {$cell eq ""} {
    error "$library.lib holds no cell $top"
}

set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [$port name]
    set direction [get_property [get_lib_pins $library/$top/$name] direction]
    if {$direction ni {input output}} {
        error "$name is $direction in $library.lib"
    }
    set range ""
    if {[$port is_bus]} {
        regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
        append range " "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
$ports finish

set wrapper $work/${library}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${top}_view ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $top u_block ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel

# The SDC's derates apply to the view's output arcs as they do to the
# netlist's cells, because the writer leaves them out of those arcs
read_verilog $wrapper
link_design ${top}_view
read_sdc $sdc
set view [port_slacks]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef
read_sdc $sdc
set netlist [port_slacks]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

if {[dict size $view] != [dict size $netlist]} {
    error "$library.lib has [dict size $view] ports, the netlist [dict size $netlist]"
}
set channel [open $work/shift_$corner.ports.part w]
dict for {name figures} $netlist {
    if {![dict exists $view $name]} {
        error "$name is a port of the netlist but not of $library.lib"
    }
    lassign $figures netlist_setup netlist_hold
    lassign [dict get $view $name] view_setup view_hold
    set row [lmap value [list $netlist_setup $view_setup $netlist_hold $view_hold] {
        if {$value ne "-"} { format %.3f $value } else { set value }
    }]
    puts $channel [format "%-22s %10s %10s %10s %10s" $name {*}$row]
}
close $channel
file rename -force $work/shift_$corner.ports.part $work/shift_$corner.ports
