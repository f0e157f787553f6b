#!/usr/bin/env python3
# ===========================================================================
# x_after_reset.py -- four-state run for unknown control outputs
# ===========================================================================

import argparse
import os
import sys

from gate_sim import (CannotRun, cell_models, clock_period_ns, design, macro_models, netlist_copy, project_files,
                      require, run, ROOT)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true")
    source.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    # The testbench makes ctrl_clk from core_clk at half its rate
    settings = design()
    period = clock_period_ns(settings, "core_clk")
    if abs(clock_period_ns(settings, "ctrl_clk") - 2 * period) > 1e-4 * period:
        raise CannotRun("the design file's ctrl_clk is not twice its core_clk period")

    # The RTL instantiates kit cells too, so both get the cell models
    if options.rtl:
        label = "RTL"
        design_files = project_files(settings["files"])
        require(*design_files)
    else:
        label = os.path.basename(options.netlist)
        design_files = [netlist_copy(options.netlist, options.out)[0]]
    files = cell_models(options.out) + macro_models() + design_files
    files.append(os.path.join(ROOT, "scripts", "x_after_reset_tb.sv"))
    log = os.path.join(options.out, "x_after_reset.log")
    status, lines = run(options.simulator, "x_after_reset_tb", files, ["+period_ns=%s" % period], log, options.timeout)

    misses = [line for line in lines if line.startswith(("UNKNOWN ", "XCHECK FAIL:"))]
    summary = [line for line in lines if line.startswith("XCHECK ") and line[7:].split()[0].isdigit()]
    verdict = [line for line in lines if line in ("XCHECK PASS", "XCHECK FAIL")]
    if status != 0 or len(summary) != 1 or len(verdict) != 1:
        raise CannotRun("the simulation ended without its result (exit %d, %s)" % (status, log))

    for line in misses:
        print("MISS  " + line)
    print("unknown control outputs after reset (%s): %s" % (label, summary[0][7:]))
    return 1 if misses or verdict[0] != "XCHECK PASS" else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError) as error:
        print("FAIL  the check for unknown outputs could not run: %s" % error)
        sys.exit(2)
