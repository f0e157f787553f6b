# ===========================================================================
# ferret_iser.toml -- sign-off configuration of the flat block
# ===========================================================================

include = "signoff/ferret_iser.limits.toml"
design  = "design.json"

# ctrl_clk is divided from core_clk, with coincident rising edges
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/synth/ferret_iser.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit's register file model has other ports than its LEF and Liberty
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Test port budgets
# ---------------------------------------------------------------------------

# Scan ports take the east budget in functional mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.533]
output_ns = [0.0, 0.533]

# Shift mode gives every data port 40% of the scan clock
[[timing.port]]
name      = ["scan_in*", "scan_out*", "rx_*", "wr_*", "tc_*", "rs_*", "cq_*", "cs_*", "axil_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ---------------------------------------------------------------------------
# Resets and scan
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously at its two-flop synchronizer and is released through it"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ctrl_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets still while the scan clock runs"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their chains and the clock gates' test enables are wired after synthesis; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The full-load run's steady window, which the testbench prints. One source on
# the M9 strap under each bump site, as the floorplan writes them. make checks
# fails when the two disagree.
[power]
workload = "test=workload_full"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
sources.VDD = [["M9", 3.773, 2.151], ["M9", 3.773, 100.000], ["M9", 45.500, 50.000], ["M9", 45.500, 150.000], ["M9", 95.500, 2.151], ["M9", 95.500, 100.000], ["M9", 145.500, 50.000], ["M9", 145.500, 150.000]]
sources.VSS = [["M9", 7.999, 50.000], ["M9", 7.999, 150.000], ["M9", 54.500, 2.151], ["M9", 54.500, 100.000], ["M9", 104.500, 50.000], ["M9", 104.500, 150.000], ["M9", 154.500, 2.151], ["M9", 154.500, 100.000]]
