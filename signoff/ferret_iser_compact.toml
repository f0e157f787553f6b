# ===========================================================================
# ferret_iser_compact.toml -- sign-off configuration of the compact derivative
# ===========================================================================

include = ["signoff/ferret_iser_compact.limits.toml", "signoff/ferret_iser_compact.common.toml"]
design  = "eco/design.json"

# Release 1.1's RTL and synthesis, laid out anew in the derivative's outline
[files]
synth = "build/eco1/synth/ferret_iser.v"
def   = "build/compact/pnr/6_final.def"
gds   = "build/compact/pnr/6_final.gds"

# ---------------------------------------------------------------------------
# Start: release 1.2's final layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/eco2/pnr/6_final.def"
keep   = ["ports", "pin_order"]
reason = "the chip connects the derivative as it does release 1.2, with the same ports on the same edges in the same order along each edge; the outline, and with it the pins' positions, are the derivative's own"

# ---------------------------------------------------------------------------
# Faults of release 1.1, still caught
# ---------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/faults/eco1_counter_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco1_gate_not_opened.patch"
fails = "bench"
