# ===========================================================================
# ferret_iser_1ghz_eco3.toml -- sign-off configuration of clock ECO 3
# ===========================================================================

include = ["signoff/ferret_iser_1ghz.limits.toml", "signoff/ferret_iser_1ghz.common.toml"]
design  = "design_1ghz.json"

# Release 1.3's netlist before layout stays the reference
[files]
synth = "build/grade/synth/ferret_iser.v"
def   = "build/eco3/pnr/6_final.def"
gds   = "build/eco3/pnr/6_final.gds"

# ---------------------------------------------------------------------------
# Start: release 1.3's final layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/grade/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
reason = "release 1.3 is a drop-in replacement for release 1.2, so ports, pin shapes, pin order and outline stay; the ECO only adds delay and hold buffers and swaps cells in place, so the logic and every placed cell stay"

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------

# The first stage inserts 50 delay cells, and the hold repair at 10 ps adds
# 134 cells (record E3); the bound leaves about a tenth more
[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The ECO needed no threshold-voltage swap; the bound allows a few
[[goal]]
figure = "cells_resized"
max    = 10

# The delay cells' 88 clock nets and the hold cells' nets, with the signal
# wires that the router moved beside them: 369 in run S31, and the bound
# leaves about a tenth more
[[goal]]
figure = "nets_rerouted"
max    = 400

# ---------------------------------------------------------------------------
# Faults of release 1.1, still caught
# ---------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/faults/eco1_counter_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco1_gate_not_opened.patch"
fails = "bench"
