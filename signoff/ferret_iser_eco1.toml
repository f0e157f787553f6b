# ===========================================================================
# ferret_iser_eco1.toml -- sign-off configuration of ECO 1 (release 1.1)
# ===========================================================================

include = ["signoff/ferret_iser.limits.toml", "signoff/ferret_iser.common.toml"]
design  = "eco/design.json"

# The synthesis of the patched RTL is the reference for equivalence
[files]
synth = "build/eco1/synth/ferret_iser.v"
def   = "build/eco1/pnr/6_final.def"
gds   = "build/eco1/pnr/6_final.gds"

# ---------------------------------------------------------------------------
# Start: release 1.0's final layout
# ---------------------------------------------------------------------------

# Fill that the patch's windows give up is not counted by the check
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer3565", "rebuffer3566", "rebuffer4329", "rebuffer4330"]
reason = "reset buffers that fed only counter bits whose reset pins now take the clear's keep net, left without a load and removed"

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------

# Synthesis of the change adds 117 cells to the cones of the counters and of
# the counter gate's enable (specification section 12.2)
[[goal]]
figure = "cells_added"
max    = 117

[[goal]]
figure = "cells_removed"
max    = 12

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The patch changes the pins of 105 nets, and the router moved 11 neighbours
# in the trial round; the bound leaves room for 9 more neighbours
[[goal]]
figure = "nets_rerouted"
max    = 125

# ---------------------------------------------------------------------------
# Faults of the ECO
# ---------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/faults/eco1_counter_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco1_gate_not_opened.patch"
fails = "bench"
