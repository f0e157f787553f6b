#!/usr/bin/env python3
# ===========================================================================
# workload_activity.py -- switching activity of the workloads on a netlist
# ===========================================================================

import argparse
import os
import re
import sys

from gate_sim import CannotRun, cell_models, clock_period_ns, design, netlist_copy, project_files, require, run, ROOT

RUNS = ["workload_full", "workload_quarter", "workload_idle"]
SCOPE = "activity_window.bench.dut"


def figure(lines, name):
    values = [line.split()[2] for line in lines if line.startswith("FIGURE %s " % name)]
    if len(values) != 1:
        raise CannotRun("the run printed %d lines FIGURE %s" % (len(values), name))
    return float(values[0])


def saif_duration_ps(path):
    require(path)
    with open(path) as handle:
        head = handle.read(4096)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\s*\)", head)
    if not timescale or not duration:
        raise CannotRun("%s has no TIMESCALE or DURATION" % path)
    scale = int(timescale.group(1)) * {"fs": 0.001, "ps": 1, "ns": 1000, "us": 1000000}[timescale.group(2)]
    return int(duration.group(1)) * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    label = os.path.basename(options.netlist)

    settings = design()
    period = clock_period_ns(settings, "core_clk")
    design_files = project_files(settings["files"])
    bench_files = project_files(settings["bench"]["files"])
    require(*design_files, *bench_files)
    cells = cell_models(options.out)
    netlist, _ = netlist_copy(options.netlist, options.out)
    window_top = os.path.join(ROOT, "scripts", "activity_window.sv")
    includes = ["+incdir+" + path for path in project_files(settings["inc"] + settings["bench"]["inc"])]

    failures = []
    for name in options.runs:
        plusargs = ["+test=" + name, "+period_ns=%s" % period]

        # The RTL run gives the load window and must pass
        status, lines = run(options.simulator, settings["bench"]["top"], includes + cells + design_files + bench_files,
                            plusargs, os.path.join(options.out, name + "_rtl.log"), options.timeout)
        if status != 0 or not lines or lines[-1].strip() != "BENCH PASS":
            raise CannotRun("the RTL run %s did not pass" % name)
        rtl_lines = lines
        start_ns = figure(lines, "load_start_ns")
        end_ns = figure(lines, "load_end_ns")

        # The netlist run keeps the window's activity and ends at its end
        saif = os.path.join(options.out, name + ".saif")
        if os.path.exists(saif):
            os.remove(saif)
        log = os.path.join(options.out, name + "_netlist.log")
        status, lines = run(options.simulator + " " + options.activity, "activity_window",
                            includes + cells + [netlist] + bench_files + [window_top],
                            plusargs + ["+window_end_ns=%s" % end_ns], log, options.timeout,
                            saif=saif, scope=SCOPE, from_ps=int(round(start_ns * 1000)))

        # Same seed, same design: up to the cut, the bench prints what it
        # printed on the RTL
        ended = bool(lines) and lines[-1].startswith("WINDOW END")
        printed = lines[:-1] if ended else lines
        if printed != rtl_lines[:len(printed)]:
            differ = next(index for index, line in enumerate(printed)
                          if index >= len(rtl_lines) or line != rtl_lines[index])
            failures.append("%s: the netlist run prints '%s' where the RTL run printed '%s'"
                            % (name, printed[differ], rtl_lines[differ] if differ < len(rtl_lines) else ""))
            continue
        if status != 0 or not ended:
            raise CannotRun("the netlist run %s did not reach the end of its window (exit %d, %s)" % (name, status, log))
        duration_ns = saif_duration_ps(saif) / 1000.0
        if abs(duration_ns - (end_ns - start_ns)) > period:
            raise CannotRun("%s covers %.1f ns, not the window's %.1f ns" % (saif, duration_ns, end_ns - start_ns))
        print("activity %s (%s): %.0f to %.0f ns, %.0f cycles, %s" % (name, label, start_ns, end_ns,
                                                                   (end_ns - start_ns) / period, saif))

    for text in failures:
        print("MISS  " + text)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError) as error:
        print("FAIL  the workload activity could not be simulated: %s" % error)
        sys.exit(2)
