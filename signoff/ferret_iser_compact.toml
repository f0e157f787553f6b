# ===========================================================================
# ferret_iser_compact.toml -- sign-off configuration of the compact derivative
# ===========================================================================

include = ["signoff/ferret_iser_compact.limits.toml", "signoff/ferret_iser_compact.common.toml"]
design  = "eco/reset_design.json"

[files]
synth = "build/synth/ferret_iser.v"
def   = "build/compact/pnr/6_final.def"
gds   = "build/compact/pnr/6_final.gds"

# ---------------------------------------------------------------------------
# Start: release 1.0's floorplan
# ---------------------------------------------------------------------------

[frozen]
start  = "build/reference/pnr/1_floorplan.def"
keep   = ["ports", "pin_order"]
reason = "the chip connects the derivative as it does release 1.0, with the same ports on the same edges in the same order along each edge; the outline, and with it the pins' positions, are the derivative's own"

# ---------------------------------------------------------------------------
# Faults of release 1.1 and of the reset mend that the bench must catch
# ---------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/faults/eco1_counter_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco1_gate_not_opened.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reset_session_from_request.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reset_epoch_one_edge_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reset_masks_asynchronous.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reset_issued_event_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reset_dropped_read_loads.patch"
fails = "bench"
