# ===========================================================================
# ferret_iser_1ghz.toml -- sign-off configuration of the 1 GHz grade
# ===========================================================================

include = ["signoff/ferret_iser_1ghz.limits.toml", "signoff/ferret_iser_1ghz.common.toml"]
design  = "eco/reset_design_1ghz.json"

[files]
synth = "build/grade/synth/ferret_iser.v"
def   = "build/grade/pnr/6_final.def"
gds   = "build/grade/pnr/6_final.gds"

# ---------------------------------------------------------------------------
# Start: release 1.0's floorplan
# ---------------------------------------------------------------------------

[frozen]
start  = "build/reference/pnr/1_floorplan.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the chip connects every release as it does release 1.0, whose ports, pin shapes, pin order and outline releases 1.1 to 1.4 kept"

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
