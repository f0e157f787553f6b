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

from gate_sim import CannotRun, ROOT, clock_period_ns, design, functional_sdc, netlist_copy, require
from workload_activity import saif_duration_ps

IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
ANNOTATED_SHARE = 0.95
SCOPE = "activity_window/bench/dut"
WORKLOADS = ("full", "quarter", "idle")
LIMITS = {"quarter": QUARTER_LIMIT, "idle": IDLE_LIMIT}
GROUPS = ("sequential", "combinational", "clock", "macro", "pad")

# Rows of the tables: label and text of one workload's figures
ROWS = [
    ("Activity window (ns)", lambda f: "{:,.0f}".format(f["window_ns"])),
    ("Activity window (core_clk cycles)", lambda f: "{:,.0f}".format(f["window_cycles"])),
    ("Pins annotated from the activity", lambda f: "{:.1f}% of {:,.0f}".format(f["annotated_pct"], f["pins"])),
    ("Clock network", lambda f: "{:.3f}".format(f["clock_mw"])),
    ("Clock gates, within the clock network", lambda f: "{:.3f}".format(f["clock_gates_mw"])),
    ("Registers", lambda f: "{:.3f}".format(f["registers_mw"])),
    ("Combinational logic", lambda f: "{:.3f}".format(f["combinational_mw"])),
    ("Standard-cell leakage", lambda f: "{:.3f}".format(f["leakage_mw"])),
    ("Standard cells", lambda f: "{:.3f}".format(f["cells_mw"])),
    ("Share of full load (limit)", lambda f: "{:.1f}%".format(f["share_pct"])
     + ("" if f["limit_pct"] is None else " ({:.0f}%)".format(f["limit_pct"]))),
    ("SRAMs, dynamic (estimate)", lambda f: "{:.3f}".format(f["sram_dynamic_mw"])),
    ("SRAMs, leakage (estimate)", lambda f: "{:.3f}".format(f["sram_leakage_mw"])),
    ("SRAMs (estimate)", lambda f: "{:.3f}".format(f["sram_mw"])),
    ("Total (estimate)", lambda f: "{:.3f}".format(f["total_mw"])),
]
HEADINGS = {"full": "Full load", "quarter": "Quarter load", "idle": "Idle"}
COLUMNS = ["window_ns", "window_cycles", "pins", "annotated_pct", "clock_mw", "clock_gates_mw", "registers_mw",
           "combinational_mw", "leakage_mw", "cells_mw", "share_pct", "limit_pct", "sram_dynamic_mw",
           "sram_leakage_mw", "sram_mw", "total_mw"]
INTRODUCTION = """\
The table below gives the power of the final netlist with extracted
parasitics at TT for each workload, from its activity over the window shown.
The clock network is the timer's clock group, which holds every cell whose
outputs are all clocks (the clock-tree buffers and the clock gates) with the
clock nets that they drive. Registers are the flops, with the power of their
own clock pins. The leakage of all standard cells is taken out of these groups
into a row of its own. The SRAM figures rest on the macros' typical-only view
and are estimates."""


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
    report = {name.lower(): values for name, values in report.items()}
    for name in GROUPS + ("total",):
        if name not in report or set(report[name]) != {"internal", "switching", "leakage", "total"}:
            raise CannotRun("%s has no group %s" % (path, name))
    for part in ("internal", "switching", "leakage", "total"):
        summed = sum(report[name][part] for name in GROUPS)
        if abs(summed - report["total"][part]) > 1e-3 * max(report["total"][part], 1e-9):
            raise CannotRun("the groups of %s add up to %g W of %s, not %g W"
                            % (path, summed, part, report["total"][part]))
    return report


def counts(path, names):
    require(path)
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in names:
        match = re.search(r"^\s*%s\s+([-\d.e+]+)\s*$" % name, text, re.M)
        if not match:
            raise CannotRun("%s has no %s count" % (path, name))
        found[name] = float(match.group(1))
    return found


def write_tables(power, out, label):
    # One row a workload, for scripts
    with open(os.path.join(out, "power.csv"), "w") as handle:
        handle.write("workload," + ",".join(COLUMNS) + "\n")
        for name in WORKLOADS:
            handle.write(name + "," + ",".join("" if power[name][key] is None else "%.6g" % power[name][key]
                                               for key in COLUMNS) + "\n")

    # One column a workload, for reading and for the documents
    labels = [text for text, _ in ROWS]
    columns = [[HEADINGS[name]] + [form(power[name]) for _, form in ROWS] for name in WORKLOADS]
    width = max(len(text) for text in labels + ["Figure"])
    spans = [max(len(text) for text in column) for column in columns]
    rows = [["Figure"] + [column[0] for column in columns]]
    rows += [[text] + [column[index + 1] for column in columns] for index, text in enumerate(labels)]
    align = lambda row: " ".join(["%-*s" % (width, row[0])] + ["%-*s" % (span, text)
                                                               for text, span in zip(row[1:], spans)]).rstrip()

    with open(os.path.join(out, "power.txt"), "w") as handle:
        handle.write("Workload power at TT, 0.70 V and 25 C (mW), from %s\n\n" % label)
        handle.write("\n".join(align(row) for row in rows) + "\n")

    rule = " ".join(["=" * width] + ["=" * span for span in spans])
    lines = [".. Written by workload_power.py from %s" % label, "", INTRODUCTION, "",
             ".. table:: Workload power at TT, 0.70 V and 25 C (mW)", "",
             "   " + rule, "   " + align(rows[0]), "   " + rule]
    lines += ["   " + align(row) for row in rows[1:]]
    lines.append("   " + rule)
    with open(os.path.join(out, "power_table.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = ["<!-- Written by workload_power.py from %s -->" % label, "",
             "| " + " | ".join(rows[0]) + " |", "|---" * len(rows[0]) + "|"]
    lines += ["| " + " | ".join(row) + " |" for row in rows[1:]]
    with open(os.path.join(out, "power_table.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity", required=True, help="folder with workload_{full,quarter,idle}.saif")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", help="default: the design file's functional SDC")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    settings = design()
    period_ns = clock_period_ns(settings, "core_clk")
    options.sdc = options.sdc or functional_sdc(settings)
    require(options.spef, options.sdc)
    netlist, _ = netlist_copy(options.netlist, options.out)

    # One timer session a workload, side by side
    runs = {}
    windows = {}
    for name in WORKLOADS:
        source = os.path.join(options.activity, "workload_%s.saif" % name)
        windows[name] = saif_duration_ps(source) / 1000.0
        if windows[name] <= 0:
            raise CannotRun("%s covers no time" % source)
        saif = os.path.join(options.out, "workload_%s.saif" % name)
        timer_saif(source, saif)
        environment = dict(os.environ, POWER_NETLIST=netlist, POWER_SPEF=options.spef, POWER_SAIF=saif,
                           POWER_SCOPE=SCOPE, SDC_FUNC=options.sdc, POWER_OUT=os.path.join(options.out, name),
                           PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
        log = open(os.path.join(options.out, name + ".log"), "w")
        runs[name] = (subprocess.Popen(["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "workload_power.tcl")],
                                       stdout=log, stderr=subprocess.STDOUT, env=environment), log)

    # The timer's groups: the clock network holds every cell whose outputs
    # are all clocks (tree buffers and clock gates, with the clock nets that
    # they drive), registers the flops with their own clock pins, macros the
    # SRAMs. Leakage is taken out of each group and shown on its own.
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
        stem = os.path.join(options.out, name)
        annotation = counts(stem + ".annotation", ("saif", "unannotated"))
        share = annotation["saif"] / max(1, annotation["saif"] + annotation["unannotated"])
        if share < ANNOTATED_SHARE:
            raise CannotRun("the %s activity covers %.1f%% of the pins" % (name, 100 * share))
        report = groups(stem + ".json")
        if report["pad"]["total"] != 0:
            raise CannotRun("the timer puts %g W of %s in pads, which the block has none of"
                            % (report["pad"]["total"], name))
        gates = counts(stem + ".gates", ("gates", "clocked", "dynamic"))
        if gates["clocked"] != gates["gates"]:
            print("note: %d of %d clock gates drive no clock in %s, so the timer counts them as registers"
                  % (gates["gates"] - gates["clocked"], gates["gates"], name))
        dynamic = {group: 1000 * (report[group]["internal"] + report[group]["switching"]) for group in GROUPS}
        leakage = 1000 * sum(report[group]["leakage"] for group in ("sequential", "combinational", "clock"))
        power[name] = {
            "window_ns": windows[name],
            "window_cycles": windows[name] / period_ns,
            "pins": annotation["saif"] + annotation["unannotated"],
            "annotated_pct": 100 * share,
            "clock_mw": dynamic["clock"],
            "clock_gates_mw": 1000 * gates["dynamic"],
            "registers_mw": dynamic["sequential"],
            "combinational_mw": dynamic["combinational"],
            "leakage_mw": leakage,
            "cells_mw": dynamic["clock"] + dynamic["sequential"] + dynamic["combinational"] + leakage,
            "sram_dynamic_mw": dynamic["macro"],
            "sram_leakage_mw": 1000 * report["macro"]["leakage"],
            "sram_mw": 1000 * report["macro"]["total"],
            "total_mw": 1000 * report["total"]["total"],
        }

    # Standard-cell power, clock tree included, macros apart
    misses = []
    full = power["full"]["cells_mw"]
    if full <= 0:
        raise CannotRun("full-load standard-cell power is %g mW" % full)
    for name in WORKLOADS:
        ratio = power[name]["cells_mw"] / full
        power[name]["share_pct"] = 100 * ratio
        power[name]["limit_pct"] = 100 * LIMITS[name] if name in LIMITS else None
        if name in LIMITS and ratio > LIMITS[name]:
            misses.append("%s load power is %.1f%% of full load, limit %.0f%%" % (name, 100 * ratio, 100 * LIMITS[name]))
    label = os.path.basename(options.netlist)
    write_tables(power, options.out, label)

    for text in misses:
        print("MISS  " + text)
    for name in WORKLOADS:
        figures = power[name]
        share = "" if name == "full" else ", %.1f%% of full" % figures["share_pct"]
        print("power %-7s (%s, TT, %.0f ns, %.0f cycles): %.3f mW standard cells (clock %.3f, registers %.3f, "
              "combinational %.3f, leakage %.3f)%s, SRAMs %.3f mW apart (estimate)"
              % (name, label, figures["window_ns"], figures["window_cycles"], figures["cells_mw"], figures["clock_mw"],
                 figures["registers_mw"], figures["combinational_mw"], figures["leakage_mw"], share, figures["sram_mw"]))
    print("power tables in %s (power.txt, power.csv, power_table.rst, power_table.md)" % options.out)
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print("FAIL  the workload power could not be computed: %s" % error)
        sys.exit(2)
