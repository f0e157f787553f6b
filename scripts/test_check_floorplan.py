#!/usr/bin/env python3
# ============================================================================
# test_check_floorplan.py  Floorplan check run on its planted misses
# ============================================================================

import os
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
case = os.path.join(root, "tests", "cases", "check_floorplan")

# Each miss planted in the bad case, as the check names it
planted = [
    "floorplan die is 180.0 x 161.3 um, not the frozen 193.6 x 161.3 um",
    "routing layers M2-M9 reach beyond M7",
    "die 60.000 x 60.000 um, aspect 1.0000, frozen outline 193.6 x 161.3 um",
    "utilization 42.0%",
    "macro u_bank_ram is rotated (E)",
    "pins of u_queue_ram face 0.920 um",
    "gap of 0.920 um between core west and u_queue_ram is open to cells",
    "rows run under macros",
    "pin rx_tdata[0] is on the east edge, not the west",
    "west pins tc_* reach above rx_*",
    "west pins use M2",
    "pin core_clk lies 10.000 um from the middle of the north edge",
    "net rx_tdata[0] is routed on M8",
    "the supply grid does not reach M8 M9",
    "chain 0 mixes clocks core_clk ctrl_clk",
    "chain 1 does not reach scan_out[1]",
    "1 scan flops are in no chain, such as u_flop_loose",
]

result = subprocess.run(
    [sys.executable, os.path.join(root, "scripts", "check_floorplan.py"),
     "--flow", os.path.join(case, "flow"), os.path.join(case, "bad.def")],
    capture_output=True, text=True)
print(result.stdout, end="")

failures = []
if result.returncode != 1:
    failures.append("the check ended with %d, not 1" % result.returncode)
for text in planted:
    if not any(line.startswith("MISS") and text in line for line in result.stdout.splitlines()):
        failures.append("planted miss not reported: " + text)

for failure in failures:
    print("TEST FAIL  " + failure)
print("TEST %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
