# ===========================================================================
# func_late_read_clock.sdc -- functional mode with late register file reads
# ===========================================================================

source constraints/func.sdc

# Read clocks fixed at 600 ps, well behind every write clock at SS
set_clock_latency -clock core_clk 600 [get_pins */rclk]
