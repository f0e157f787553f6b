# ===========================================================================
# ferret_iser.common.toml -- settings shared by release 1.0 and ECO 1
# ===========================================================================

# ctrl_clk is divided from core_clk, with coincident rising edges
related_clocks = [["core_clk", "ctrl_clk"]]

# Reading the RTL flat for the rtl check takes about ten minutes and 14 GB
patience = 4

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
to     = ["u_clock_control.u_core_reset_sync.u_stage1", "u_clock_control.u_core_reset_sync.u_stage2",
          "u_clock_control.u_ctrl_reset_sync.u_stage1", "u_clock_control.u_ctrl_reset_sync.u_stage2"]
modes  = ["func"]
stages = 3
reason = "each reset asserts at the clear and preset of its two-flop synchronizer and is released through it. The synchronizer output feeds only core_reset_q or ctrl_reset_q, from which the logic and the handshake output masks take the reset, so the chain has three stages."

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ctrl_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets still while the scan clock runs"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = [
  "axil_bresp[0]", "axil_rresp[0]", "axil_rresp[1]",
]
reason = "the control port answers OKAY or SLVERR on writes and always OKAY on reads, so these response bits never rise"

[[allow]]
what   = "constant_output"
names  = [
  "cq_tdata[1]", "cq_tdata[23]", "cq_tdata[24]", "cq_tdata[25]", "cq_tdata[26]", "cq_tdata[27]",
  "cq_tdata[28]", "cq_tdata[29]", "cq_tdata[30]", "cq_tdata[31]", "cq_tdata[56]", "cq_tdata[57]",
  "cq_tdata[58]", "cq_tdata[59]", "cq_tdata[60]", "cq_tdata[61]", "cq_tdata[62]", "cq_tdata[63]",
]
reason = "the upper kind bit and the reserved fields of the command queue descriptors are driven as 0 (interface sections 5.1 and 5.2)"

[[allow]]
what   = "constant_output"
names  = [
  "rs_tdata[0]", "rs_tdata[1]", "rs_tdata[2]", "rs_tdata[3]", "rs_tdata[5]", "rs_tdata[6]",
  "rs_tdata[7]", "rs_tdata[8]", "rs_tdata[9]", "rs_tdata[10]", "rs_tdata[11]", "rs_tdata[12]",
  "rs_tdata[13]", "rs_tdata[14]", "rs_tdata[15]", "rs_tdata[16]", "rs_tdata[17]", "rs_tdata[18]",
  "rs_tdata[19]", "rs_tdata[20]", "rs_tdata[21]", "rs_tdata[22]", "rs_tdata[23]", "rs_tdata[24]",
  "rs_tdata[25]", "rs_tdata[26]", "rs_tdata[27]", "rs_tdata[28]", "rs_tdata[29]", "rs_tdata[30]",
  "rs_tdata[31]", "rs_tdata[32]", "rs_tdata[33]", "rs_tdata[34]", "rs_tdata[35]", "rs_tdata[36]",
  "rs_tdata[37]", "rs_tdata[38]", "rs_tdata[39]", "rs_tdata[40]", "rs_tdata[41]", "rs_tdata[42]",
  "rs_tdata[43]", "rs_tdata[44]", "rs_tdata[45]", "rs_tdata[46]", "rs_tdata[47]", "rs_tdata[48]",
  "rs_tdata[49]", "rs_tdata[50]", "rs_tdata[51]", "rs_tdata[52]", "rs_tdata[53]", "rs_tdata[54]",
  "rs_tdata[55]", "rs_tdata[56]", "rs_tdata[57]", "rs_tdata[58]", "rs_tdata[59]", "rs_tdata[60]",
  "rs_tdata[61]", "rs_tdata[62]", "rs_tdata[63]", "rs_tdata[64]", "rs_tdata[65]", "rs_tdata[66]",
  "rs_tdata[67]", "rs_tdata[68]", "rs_tdata[69]", "rs_tdata[70]", "rs_tdata[71]", "rs_tdata[72]",
  "rs_tdata[73]", "rs_tdata[74]", "rs_tdata[75]", "rs_tdata[76]", "rs_tdata[77]", "rs_tdata[78]",
  "rs_tdata[79]", "rs_tdata[80]", "rs_tdata[81]", "rs_tdata[82]", "rs_tdata[83]", "rs_tdata[84]",
  "rs_tdata[85]", "rs_tdata[86]", "rs_tdata[87]", "rs_tdata[88]", "rs_tdata[89]", "rs_tdata[90]",
  "rs_tdata[91]", "rs_tdata[92]", "rs_tdata[93]", "rs_tdata[94]", "rs_tdata[95]", "rs_tdata[128]",
  "rs_tdata[129]", "rs_tdata[130]", "rs_tdata[131]", "rs_tdata[132]", "rs_tdata[133]", "rs_tdata[134]",
  "rs_tdata[135]", "rs_tdata[136]", "rs_tdata[137]", "rs_tdata[138]", "rs_tdata[139]", "rs_tdata[140]",
  "rs_tdata[141]", "rs_tdata[142]", "rs_tdata[143]", "rs_tdata[144]", "rs_tdata[145]", "rs_tdata[146]",
  "rs_tdata[147]", "rs_tdata[148]", "rs_tdata[149]", "rs_tdata[150]", "rs_tdata[151]", "rs_tdata[152]",
  "rs_tdata[153]", "rs_tdata[154]", "rs_tdata[155]", "rs_tdata[156]", "rs_tdata[157]", "rs_tdata[158]",
  "rs_tdata[159]", "rs_tkeep[0]", "rs_tkeep[1]", "rs_tkeep[2]", "rs_tkeep[3]", "rs_tkeep[4]",
  "rs_tkeep[5]", "rs_tkeep[6]", "rs_tkeep[7]", "rs_tkeep[8]", "rs_tkeep[9]", "rs_tkeep[10]",
  "rs_tkeep[11]", "rs_tuser[39]",
]
reason = "these bytes of the SCSI Response packet are 0 in all three beats, the first 12 bytes are valid in every beat, and rs_tuser[39] is reserved (interface section 7.1)"

[[allow]]
what   = "constant_output"
names  = [
  "wr_tdata[160]", "wr_tdata[161]", "wr_tdata[162]", "wr_tdata[163]", "wr_tdata[164]", "wr_tdata[165]",
  "wr_tdata[166]", "wr_tdata[167]", "wr_tdata[168]", "wr_tdata[169]", "wr_tdata[170]", "wr_tdata[171]",
  "wr_tdata[231]", "wr_tdata[232]", "wr_tdata[233]", "wr_tdata[234]", "wr_tdata[235]", "wr_tdata[236]",
  "wr_tdata[237]", "wr_tdata[238]", "wr_tdata[239]", "wr_tdata[240]", "wr_tdata[241]", "wr_tdata[242]",
  "wr_tdata[243]", "wr_tdata[244]", "wr_tdata[245]", "wr_tdata[246]", "wr_tdata[247]", "wr_tdata[248]",
  "wr_tdata[249]", "wr_tdata[250]", "wr_tdata[251]", "wr_tdata[252]", "wr_tdata[253]", "wr_tdata[254]",
  "wr_tdata[255]",
]
reason = "work requests start at multiples of 4 KB, so the local offset's low 12 bits are 0, and the top of wr_id and the descriptor is reserved (interface section 6.2)"

[[allow]]
what   = "unread_input"
names  = [
  "axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wstrb[0]", "axil_wstrb[1]",
  "axil_wstrb[2]", "axil_wstrb[3]",
]
reason = "word addresses only, and every write writes the whole register (interface section 3.4)"

[[allow]]
what   = "unread_input"
names  = [
  "cs_tdata[14]", "cs_tdata[15]", "cs_tdata[24]", "cs_tdata[25]", "cs_tdata[26]", "cs_tdata[27]",
  "cs_tdata[28]", "cs_tdata[29]", "cs_tdata[30]", "cs_tdata[31]", "cs_tdata[32]", "cs_tdata[33]",
  "cs_tdata[34]", "cs_tdata[35]", "cs_tdata[36]", "cs_tdata[37]", "cs_tdata[38]", "cs_tdata[39]",
  "cs_tdata[40]", "cs_tdata[41]", "cs_tdata[42]", "cs_tdata[43]", "cs_tdata[44]", "cs_tdata[45]",
  "cs_tdata[46]", "cs_tdata[47]", "cs_tdata[48]", "cs_tdata[49]", "cs_tdata[50]", "cs_tdata[51]",
  "cs_tdata[52]", "cs_tdata[53]", "cs_tdata[54]", "cs_tdata[55]", "cs_tdata[56]", "cs_tdata[57]",
  "cs_tdata[58]", "cs_tdata[59]", "cs_tdata[60]", "cs_tdata[61]", "cs_tdata[62]", "cs_tdata[63]",
  "rx_tuser[6]", "rx_tuser[7]", "tc_tdata[26]", "tc_tdata[27]", "tc_tdata[28]", "tc_tdata[29]",
  "tc_tdata[30]", "tc_tdata[31]", "tc_tdata[33]", "tc_tdata[34]", "tc_tdata[35]", "tc_tdata[36]",
  "tc_tdata[37]", "tc_tdata[38]", "tc_tdata[39]", "tc_tdata[40]", "tc_tdata[41]", "tc_tdata[42]",
  "tc_tdata[43]", "tc_tdata[44]", "tc_tdata[45]", "tc_tdata[46]", "tc_tdata[47]", "tc_tdata[48]",
  "tc_tdata[49]", "tc_tdata[50]", "tc_tdata[51]", "tc_tdata[52]", "tc_tdata[53]", "tc_tdata[54]",
  "tc_tdata[55]", "tc_tdata[56]", "tc_tdata[57]", "tc_tdata[58]", "tc_tdata[59]", "tc_tdata[60]",
  "tc_tdata[61]", "tc_tdata[62]", "tc_tdata[63]",
]
reason = "reserved fields of the command status, receive and completion streams are ignored on input (interface sections 3.2, 5.3 and 6.3)"

[[allow]]
what   = "unread_input"
names  = [
  "tc_tdata[0]", "tc_tdata[1]", "tc_tdata[2]", "tc_tdata[3]", "tc_tdata[4]", "tc_tdata[5]",
  "tc_tdata[6]", "tc_tdata[7]", "tc_tdata[8]", "tc_tdata[9]", "tc_tdata[10]", "tc_tdata[11]",
]
reason = "a completion is matched by epoch, slot and last; the work request's sequence number is carried for the transport engine and not checked"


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
sources.VDD = [["M9", 3.160, 2.151], ["M9", 3.160, 100.000], ["M9", 51.500, 50.000], ["M9", 51.500, 150.000], ["M9", 101.500, 2.151], ["M9", 101.500, 100.000], ["M9", 151.500, 50.000], ["M9", 151.500, 150.000]]
sources.VSS = [["M9", 6.160, 50.000], ["M9", 6.160, 150.000], ["M9", 48.500, 2.151], ["M9", 48.500, 100.000], ["M9", 98.500, 50.000], ["M9", 98.500, 150.000], ["M9", 148.500, 2.151], ["M9", 148.500, 100.000]]
