#!/usr/bin/env python3
# ===========================================================================
# run_bench.py -- run every testbench run of design.json
# ===========================================================================

import json
import os
import re
import subprocess
import sys
import time


def main():
    words = sys.argv[1:]
    design_path = "design.json"
    if words[:1] == ["--design"]:
        design_path, words = words[1], words[2:]
    if len(words) < 4 or words[0] != "--out" or words[2] != "--":
        sys.exit("usage: run_bench.py [--design FILE] --out DIR -- COMMAND..")
    out, command = words[1], words[3:]
    design = json.load(open(design_path))
    period = design["clocks"][0]["period_ns"]
    os.makedirs(out, exist_ok=True)

    failures = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        log_path = os.path.join(out, re.sub(r"[^\w=,.-]", "_", name) + ".log")
        start = time.monotonic()
        with open(log_path, "w") as log:
            status = subprocess.call(command + words + [f"+period_ns={period}"], stdout=log, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        lines = [line.rstrip() for line in open(log_path, errors="replace") if line.strip()]
        passed = status == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        print(f"{name:28s} {'pass' if passed else 'FAIL':5s} {seconds:6.1f} s  {log_path}")
        for line in lines:
            if line.startswith("FIGURE "):
                print(f"    {line}")
        if not passed:
            failures.append(name)
            for line in lines[-5:]:
                print(f"    | {line}")

    total = len(design["bench"]["plusargs"])
    print(f"bench runs passed {total - len(failures)} of {total}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
