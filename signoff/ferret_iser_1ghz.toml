# ===========================================================================
# ferret_iser_1ghz.toml -- sign-off configuration of the 1 GHz grade
# ===========================================================================

include = ["signoff/ferret_iser_1ghz.limits.toml", "signoff/ferret_iser_1ghz.common.toml"]
design  = "design_1ghz.json"

# Release 1.1's RTL, synthesized and laid out anew at the grade's period
[files]
synth = "build/grade/synth/ferret_iser.v"
def   = "build/grade/pnr/6_final.def"
gds   = "build/grade/pnr/6_final.gds"

# ---------------------------------------------------------------------------
# Start: release 1.2's final layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/eco2/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in replacement for release 1.2, so its ports, pin shapes, pin order and outline stay those of that release"

# ---------------------------------------------------------------------------
# Faults of release 1.1, still caught
# ---------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/faults/eco1_counter_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco1_gate_not_opened.patch"
fails = "bench"
