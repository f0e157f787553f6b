# FERRET-ISER 1 GHz grade limits, from the specification
# Same block, outline, pins and function as the 937.5 MHz grade; core_clk 1.0 ns
kind = "block"
kit = "asap7"

# Planned size about 50,000 instances; the ceiling is twice that
cells = 100000

[limits]
size_ratio = 1.0
# 3% per rail at 1.25 times full-load power; the static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.032]

# Transport engine streams, west edge, 40% of core_clk
[[timing.port]]
name = ["rx_*", "wr_*", "tc_*", "rs_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Command processor streams, east edge, 50% of core_clk
[[timing.port]]
name = ["cq_*", "cs_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite control port, 50% of ctrl_clk
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Clocks, resets, test ports, and every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Throughput and latency, from the bench's FIGURE lines (cmd_per_kcycle, wr_per_kcycle,
# response_latency_cycles: the worst completion-to-first-response-beat latency)
[[goal]]
figure = "bench_cmd_per_kcycle"
min = 125

[[goal]]
figure = "bench_wr_per_kcycle"
min = 1000

[[goal]]
figure = "bench_response_latency_cycles"
max = 9

# The outline of the 937.5 MHz grade, 193.6 x 161.3 um, 1.2:1 at 54% utilization;
# the band leaves one row and one site of grid rounding
[[goal]]
figure = "die_area_um2"
min = 31100
max = 31300
