# ===========================================================================
# ferret_iser_eco2.toml -- sign-off configuration of ECO 2 (release 1.2)
# ===========================================================================

include = ["signoff/ferret_iser.limits.toml", "signoff/ferret_iser.common.toml"]
design  = "eco/design.json"

# The RTL is release 1.1's, so its synthesis stays the reference
[files]
synth = "build/eco1/synth/ferret_iser.v"
def   = "build/eco2/pnr/6_final.def"
gds   = "build/eco2/pnr/6_final.gds"

# ---------------------------------------------------------------------------
# Start: release 1.1's final layout
# ---------------------------------------------------------------------------

# Fill that the new buffer's place gives up is not counted by the check
[frozen]
start  = "build/eco1/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["clkbuf_task_banks_core_clk", "clkbuf_3_2_0_core_clk", "clkbuf_3_3_0_core_clk"]
reason = "the new tree buffer beside clkbuf_1_0__f_core_clk, and the two task-bank branch buffers moved onto it from clkbuf_leaf_1_core_clk, whose net was over the clock slew bar"

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------

# One tree buffer; no cell is removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change itself rewires three clock nets. In the trial round the router
# moved 179 neighbours as well, mostly signal wires beside the new trunks,
# which the tree's double-spacing rule pushes aside; the bound leaves room
# for 8 more.
[[goal]]
figure = "nets_rerouted"
max    = 190

# ---------------------------------------------------------------------------
# Faults of release 1.1, still caught
# ---------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/faults/eco1_counter_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco1_gate_not_opened.patch"
fails = "bench"
