# FERRET-ISER compact derivative limits, from the specification
# Same function, clocks, port budgets, pin edges and pin order as the 937.5 MHz grade;
# outline 1.2:1 at 64% utilization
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
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 2.13333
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
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Command processor streams, east edge, 50% of core_clk
[[timing.port]]
name = ["cq_*", "cs_*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite control port, 50% of ctrl_clk
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.07]
output_ns = [0.0, 1.07]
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

# Outline 1.2:1 at 64% utilization of the routed instance area: about
# 178.4 x 148.7 um (26,534 um2) at release 1.2's 16,089 um2. The band admits
# 1.5% of instance area either way at 64% within 0.2 points; a die sized from
# the placed area alone (about 25,000 um2) falls under it
[[goal]]
figure = "die_area_um2"
min = 26100
max = 26900
