#!/usr/bin/env python3
# ===========================================================================
# workload_power.py -- standard-cell power of the three workloads at TT
# ===========================================================================

import argparse
import json
import os
import re
import subprocess
import sys

from gate_sim import CannotRun, ROOT, netlist_copy, require

IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
ANNOTATED_SHARE = 0.95
SCOPE = "activity_window/bench/dut"


# The simulator escapes the dots, brackets and dollar signs of flat cell
# names, and the timer then finds none of those cells, so the copy that it
# reads has no escapes. A name with a slash would then split, so it stops.
def timer_saif(saif, path):
    require(saif)
    with open(saif) as source:
        text = source.read()
    if "\\/" in text:
        raise CannotRun("%s holds a name with a slash" % saif)
    with open(path, "w") as copy:
        copy.write(text.replace("\\", ""))


def groups(path):
    require(path)
    with open(path) as handle:
        report = json.load(handle)
    return {name.lower(): values for name, values in report.items()}


def annotated_share(path):
    require(path)
    with open(path) as handle:
        text = handle.read()
    saif = re.search(r"^\s*saif\s+(\d+)", text, re.M)
    missing = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    if not saif or not missing:
        raise CannotRun("%s has no annotation counts" % path)
    return int(saif.group(1)) / max(1, int(saif.group(1)) + int(missing.group(1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity", required=True, help="folder with workload_{full,quarter,idle}.saif")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    require(options.spef, options.sdc)
    netlist, _ = netlist_copy(options.netlist, options.out)

    # One timer session a workload, side by side
    runs = {}
    for name in ("full", "quarter", "idle"):
        saif = os.path.join(options.out, "workload_%s.saif" % name)
        timer_saif(os.path.join(options.activity, "workload_%s.saif" % name), saif)
        environment = dict(os.environ, POWER_NETLIST=netlist, POWER_SPEF=options.spef, POWER_SAIF=saif,
                           POWER_SCOPE=SCOPE, SDC_FUNC=options.sdc, POWER_OUT=os.path.join(options.out, name),
                           PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
        log = open(os.path.join(options.out, name + ".log"), "w")
        runs[name] = (subprocess.Popen(["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "workload_power.tcl")],
                                       stdout=log, stderr=subprocess.STDOUT, env=environment), log)
    power = {}
    for name, (process, log) in runs.items():
        try:
            status = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CannotRun("the timer ran past %d s on %s" % (options.timeout, name))
        log.close()
        if status != 0:
            raise CannotRun("the timer ended with %d on %s (%s)" % (status, name, log.name))
        share = annotated_share(os.path.join(options.out, name + ".annotation"))
        if share < ANNOTATED_SHARE:
            raise CannotRun("the %s activity covers %.1f%% of the pins" % (name, 100 * share))
        report = groups(os.path.join(options.out, name + ".json"))
        total = report["total"]["total"]
        macros = report["macro"]["total"]
        power[name] = {"cells": total - macros, "macros": macros, "clock": report["clock"]["total"]}

    # Standard-cell power, clock tree included, macros apart
    misses = []
    full = power["full"]["cells"]
    if full <= 0:
        raise CannotRun("full-load power is %g W" % full)
    for name, limit in (("quarter", QUARTER_LIMIT), ("idle", IDLE_LIMIT)):
        ratio = power[name]["cells"] / full
        power[name]["ratio"] = ratio
        if ratio > limit:
            misses.append("%s load power is %.1f%% of full load, limit %.0f%%" % (name, 100 * ratio, 100 * limit))
    for text in misses:
        print("MISS  " + text)
    label = os.path.basename(options.netlist)
    for name in ("full", "quarter", "idle"):
        figures = power[name]
        share = "" if name == "full" else ", %.1f%% of full" % (100 * figures["ratio"])
        print("power %-7s (%s, TT): %.3f mW standard cells (clock %.3f mW)%s, macros %.3f mW apart"
              % (name, label, 1000 * figures["cells"], 1000 * figures["clock"], share, 1000 * figures["macros"]))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print("FAIL  the workload power could not be computed: %s" % error)
        sys.exit(2)
