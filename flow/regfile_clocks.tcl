# ===========================================================================
# regfile_clocks.tcl -- register file write clock brought to its read clock
# ===========================================================================

# Sourced by the tree step once the tree is built and routed globally. The
# session table's register files take their read and write clocks through
# gates and leaf buffers of their own. The session update runs from the read
# data to the write port in one cycle, so every picosecond by which the write
# clock leads the read clock is taken from that path, and so is the derate
# on the part of the two clock paths that they do not share.

set offset_limit 10.0
set delay_buffer BUFx16f_ASAP7_75t_R

proc regfile_clock_arrival {pins} {
    set values [lmap pin $pins { ::clock_report::arrival $pin func_ss }]
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The clock gate ahead of a clock pin, through the leaf buffers
proc regfile_clock_gate {pin} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} {
            return $cell
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    error "regfile_clocks: no clock gate ahead of [get_full_name $pin]"
}

proc regfile_gate_clock_net {gate} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    get_nets -of_objects $pin
}

set regfiles [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
if {[llength $regfiles] == 0} {
    error "regfile_clocks: no register file found"
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Write gates on their read gate's leaf net
# ---------------------------------------------------------------------------

# The tree hung each gate on the nearest leaf. Moved onto the read gate's
# leaf net and placed beside it, the write gate shares the read clock's
# path up to that leaf buffer, so only the two gates and their own leaf
# buffers differ.
set moved {}
foreach regfile $regfiles {
    set read_gate  [regfile_clock_gate [get_pins -of_objects $regfile -filter "lib_pin_name == rclk"]]
    set write_gate [regfile_clock_gate [get_pins -of_objects $regfile -filter "lib_pin_name == wclk"]]
    set write_name [get_full_name $write_gate]
    if {$write_name in $moved} continue
    set read_net  [get_full_name [regfile_gate_clock_net $read_gate]]
    set write_net [get_full_name [regfile_gate_clock_net $write_gate]]
    if {$read_net eq $write_net} continue

    set read_inst  [$block findInst [get_full_name $read_gate]]
    set write_inst [$block findInst $write_name]
    set term [$write_inst findITerm CLK]
    $term disconnect
    $term connect [$block findNet $read_net]
    lassign [$read_inst getLocation] x y
    set width [[$read_inst getMaster] getWidth]
    $write_inst setLocation [expr {$x + $width}] $y
    $write_inst setPlacementStatus PLACED
    puts "Register file clocks: $write_name moved from $write_net to $read_net"
    lappend moved $write_name
}
if {[llength $moved] > 0} {
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# ---------------------------------------------------------------------------
# Write clock offset
# ---------------------------------------------------------------------------

# Each write clock net with the register files that it clocks
set write_nets {}
foreach regfile $regfiles {
    set pin [get_pins -of_objects $regfile -filter "lib_pin_name == wclk"]
    dict lappend write_nets [get_full_name [get_nets -of_objects $pin]] $regfile
}

set index 0
dict for {net cells} $write_nets {
    set read_pins  [get_pins -of_objects $cells -filter "lib_pin_name == rclk"]
    set write_pins [get_pins -of_objects $cells -filter "lib_pin_name == wclk"]
    set read_arrival  [regfile_clock_arrival $read_pins]
    set write_arrival [regfile_clock_arrival $write_pins]
    puts [format "Register file clocks on %s: read %.1f ps, write %.1f ps at SS" $net $read_arrival $write_arrival]

    set count 0
    while {$read_arrival - $write_arrival > $offset_limit && $count < 4} {
        global_route -start_incremental
        insert_buffer -buffer_cell $delay_buffer -net $net \
            -buffer_name regfile_write_delay_$index -net_name regfile_write_clk_$index
        global_route -end_incremental
        estimate_parasitics -global_routing
        set net [get_full_name [get_nets -of_objects [lindex $write_pins 0]]]
        set write_arrival [regfile_clock_arrival $write_pins]
        incr count
        incr index
        puts [format "Register file clocks: %d delay buffers, write %.1f ps against read %.1f ps" \
                  $count $write_arrival $read_arrival]
    }
    if {$read_arrival - $write_arrival > $offset_limit} {
        error [format "regfile_clocks: write clock still %.1f ps ahead of the read clock" \
                   [expr {$read_arrival - $write_arrival}]]
    }
}
detailed_placement

# ---------------------------------------------------------------------------
# Write data held as it is
# ---------------------------------------------------------------------------

# The register file's hold time is met on the short inputs of the mux that
# forms the write data, where the update path does not pass. The nets into
# the write data pins are held, so that no repair puts a delay cell there.
set held 0
foreach pin [get_pins -of_objects $regfiles -filter "lib_pin_name =~ wdata_in*"] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr held
    }
}
puts "Register file clocks: $held write data nets held"
