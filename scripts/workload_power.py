#!/usr/bin/env python3
# ===========================================================================
# workload_power.py -- standard-cell power of the three workloads
# ===========================================================================

import argparse
import gzip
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
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Library corners: the kit's tag, and the supply and temperature that the
# libraries must state
CORNERS = {
    "tt": {"tag": "TT", "voltage": 0.70, "temperature": 25},
    "ss": {"tag": "SS", "voltage": 0.63, "temperature": 100},
}
SRAM_VIEWS = ("fakeram_256x64.lib", "fakeregfile_64x64.lib")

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

# Rows that a corner other than TT adds after the leakage row
DETAIL_ROWS = [
    ("Standard-cell internal", lambda f: "{:.3f}".format(f["internal_mw"])),
    ("Standard-cell switching", lambda f: "{:.3f}".format(f["switching_mw"])),
    ("Leakage of RVT cells", lambda f: "{:.3f}".format(f["leakage_rvt_mw"])),
    ("Leakage of LVT cells", lambda f: "{:.3f}".format(f["leakage_lvt_mw"])),
    ("Leakage of SLVT cells", lambda f: "{:.3f}".format(f["leakage_slvt_mw"])),
    ("Leakage share of standard cells", lambda f: "{:.1f}%".format(f["leakage_pct"])),
]
DETAIL_COLUMNS = ["internal_mw", "switching_mw", "leakage_rvt_mw", "leakage_lvt_mw", "leakage_slvt_mw", "leakage_pct"]
HEADINGS = {"full": "Full load", "quarter": "Quarter load", "idle": "Idle"}
COLUMNS = ["window_ns", "window_cycles", "pins", "annotated_pct", "clock_mw", "clock_gates_mw", "registers_mw",
           "combinational_mw", "leakage_mw", "cells_mw", "share_pct", "limit_pct", "sram_dynamic_mw",
           "sram_leakage_mw", "sram_mw", "total_mw"]
INTRODUCTION = {"tt": """\
The table below gives the power of the final netlist with extracted
parasitics at TT for each workload, from its activity over the window shown.
The clock network is the timer's clock group, which holds every cell whose
outputs are all clocks (the clock-tree buffers and the clock gates) with the
clock nets that they drive. Registers are the flops, with the power of their
own clock pins. The leakage of all standard cells is taken out of these groups
into a row of its own. The SRAM figures rest on the macros' typical-only view
and are estimates.""", "ss": """\
The table below gives the power of the final netlist with extracted
parasitics at SS, 0.63 V and 100 C for each workload, from its activity over
the window shown. The standard cells take the slow libraries of all three
threshold voltages. The clock network is the timer's clock group, which holds
every cell whose outputs are all clocks (the clock-tree buffers and the clock
gates) with the clock nets that they drive. Registers are the flops, with the
power of their own clock pins. The leakage of all standard cells is taken out
of these groups into a row of its own, and the share of full load is of
standard-cell power. The SRAM views are typical only (0.70 V, 25 C) at every
corner, so the SRAM figures are estimates and stay out of the shares."""}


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


def nominal(path):
    require(path)
    found = {}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)\s*;", line)
            if match:
                found.setdefault(match.group(1), float(match.group(2)))
            if len(found) == 2 or number > 1000:
                break
    if len(found) != 2:
        raise CannotRun("%s states no nominal voltage and temperature" % path)
    return found["nom_voltage"], found["nom_temperature"]


# Standard cells of all three threshold voltages at the corner, then the
# SRAM views, which the kit has at typical only
def libraries(corner):
    settings = CORNERS[corner]
    folder = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
    cells = []
    for vt in FLAVORS.values():
        for name in ("AO_%s_%s_nldm_211120.lib.gz", "INVBUF_%s_%s_nldm_220122.lib.gz", "OA_%s_%s_nldm_211120.lib.gz",
                     "SIMPLE_%s_%s_nldm_211120.lib.gz", "SEQ_%s_%s_nldm_220123.lib"):
            cells.append(os.path.join(folder, "asap7sc7p5t_" + name % (vt, settings["tag"])))
    for path in cells:
        voltage, temperature = nominal(path)
        if abs(voltage - settings["voltage"]) > 1e-6 or abs(temperature - settings["temperature"]) > 1e-6:
            raise CannotRun("%s is characterized at %g V and %g C, not at %g V and %g C"
                            % (path, voltage, temperature, settings["voltage"], settings["temperature"]))
    srams = [os.path.join(folder, name) for name in SRAM_VIEWS]
    conditions = {nominal(path) for path in srams}
    if len(conditions) != 1:
        raise CannotRun("the SRAM views differ in their nominal conditions")
    return cells + srams, conditions.pop()


# Power of each master cell, as the timer gives it, summed by threshold
# voltage. Every line must parse and every standard cell must carry a
# flavour suffix.
def masters(path):
    require(path)
    leakage = {name: 0.0 for name in FLAVORS.values()}
    lines = 0
    with open(path) as handle:
        for line in handle:
            lines += 1
            fields = line.split()
            if len(fields) != 6 or fields[1] not in ("0", "1") or not fields[2].isdigit():
                raise CannotRun("%s has a line that does not parse: %s" % (path, line.strip()))
            master = fields[0]
            if master.startswith(("fakeram", "fakeregfile")):
                continue
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not match:
                raise CannotRun("%s names %s, which is neither a standard cell nor an SRAM" % (path, master))
            leakage[FLAVORS[match.group(1)]] += float(fields[5])
    if not lines:
        raise CannotRun("%s lists no cells" % path)
    return leakage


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


def write_tables(power, out, label, corner):
    heading = "%s, %.2f V and %g C" % (CORNERS[corner]["tag"], CORNERS[corner]["voltage"],
                                        CORNERS[corner]["temperature"])
    columns_used = COLUMNS
    rows_used = ROWS
    if corner != "tt":
        columns_used = COLUMNS + DETAIL_COLUMNS
        split = [text for text, _ in ROWS].index("Standard-cell leakage") + 1
        rows_used = ROWS[:split] + DETAIL_ROWS + ROWS[split:]

    # One row a workload, for scripts
    with open(os.path.join(out, "power.csv"), "w") as handle:
        handle.write("workload," + ",".join(columns_used) + "\n")
        for name in WORKLOADS:
            handle.write(name + "," + ",".join("" if power[name][key] is None else "%.6g" % power[name][key]
                                               for key in columns_used) + "\n")

    # One column a workload, for reading and for the documents
    labels = [text for text, _ in rows_used]
    columns = [[HEADINGS[name]] + [form(power[name]) for _, form in rows_used] for name in WORKLOADS]
    width = max(len(text) for text in labels + ["Figure"])
    spans = [max(len(text) for text in column) for column in columns]
    rows = [["Figure"] + [column[0] for column in columns]]
    rows += [[text] + [column[index + 1] for column in columns] for index, text in enumerate(labels)]
    align = lambda row: " ".join(["%-*s" % (width, row[0])] + ["%-*s" % (span, text)
                                                               for text, span in zip(row[1:], spans)]).rstrip()

    with open(os.path.join(out, "power.txt"), "w") as handle:
        handle.write("Workload power at %s (mW), from %s\n\n" % (heading, label))
        handle.write("\n".join(align(row) for row in rows) + "\n")

    rule = " ".join(["=" * width] + ["=" * span for span in spans])
    lines = [".. Written by workload_power.py from %s" % label, "", INTRODUCTION[corner], "",
             ".. table:: Workload power at %s (mW)" % heading, "",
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
    parser.add_argument("--corner", choices=sorted(CORNERS), default="tt",
                        help="library corner; give the SPEF extracted for it")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    settings = design()
    period_ns = clock_period_ns(settings, "core_clk")
    options.sdc = options.sdc or functional_sdc(settings)
    require(options.spef, options.sdc)
    liberty, sram_conditions = libraries(options.corner)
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
        environment = dict(os.environ, POWER_LIBERTY=" ".join(liberty), POWER_NETLIST=netlist,
                           POWER_SPEF=options.spef, POWER_SAIF=saif, POWER_SCOPE=SCOPE, SDC_FUNC=options.sdc,
                           POWER_OUT=os.path.join(options.out, name),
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
        with open(log.name) as handle:
            unlinked = [line.strip() for line in handle if "black box" in line]
        if unlinked:
            raise CannotRun("%d instances of %s have no library cell, first: %s" % (len(unlinked), name, unlinked[0]))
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
        cell_groups = ("sequential", "combinational", "clock")
        leakage = 1000 * sum(report[group]["leakage"] for group in cell_groups)
        flavors = masters(stem + ".cells")
        summed = 1000 * sum(flavors.values())
        if abs(summed - leakage) > 1e-3 * max(leakage, 1e-9):
            raise CannotRun("the cells of %s leak %g mW by threshold voltage, the groups %g mW"
                            % (name, summed, leakage))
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
            "internal_mw": 1000 * sum(report[group]["internal"] for group in cell_groups),
            "switching_mw": 1000 * sum(report[group]["switching"] for group in cell_groups),
            "leakage_rvt_mw": 1000 * flavors["RVT"],
            "leakage_lvt_mw": 1000 * flavors["LVT"],
            "leakage_slvt_mw": 1000 * flavors["SLVT"],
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
        power[name]["leakage_pct"] = 100 * power[name]["leakage_mw"] / max(power[name]["cells_mw"], 1e-12)
        power[name]["limit_pct"] = 100 * LIMITS[name] if name in LIMITS else None
        if name in LIMITS and ratio > LIMITS[name]:
            misses.append("%s load power is %.1f%% of full load, limit %.0f%%" % (name, 100 * ratio, 100 * LIMITS[name]))
    label = os.path.basename(options.netlist)
    write_tables(power, options.out, label, options.corner)
    if options.corner != "tt":
        return judge(power, label, options, sram_conditions)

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


# Corners other than TT print each workload's split and a PASS or FAIL line
# for each ratio
def judge(power, label, options, sram_conditions):
    settings = CORNERS[options.corner]
    corner = "%s, %.2f V, %g C" % (settings["tag"], settings["voltage"], settings["temperature"])
    for name in WORKLOADS:
        figures = power[name]
        share = "" if name == "full" else ", %.1f%% of full" % figures["share_pct"]
        print("power %-7s (%s, %s, %.0f ns, %.0f cycles): %.3f mW standard cells (internal %.3f, switching %.3f, "
              "leakage %.3f, %.1f%% leakage; clock %.3f, registers %.3f, combinational %.3f)%s, SRAMs %.3f mW apart "
              "(estimate)" % (name, label, corner, figures["window_ns"], figures["window_cycles"], figures["cells_mw"],
                              figures["internal_mw"], figures["switching_mw"], figures["leakage_mw"],
                              figures["leakage_pct"], figures["clock_mw"], figures["registers_mw"],
                              figures["combinational_mw"], share, figures["sram_mw"]))
        print("leakage %-7s RVT %.3f, LVT %.3f, SLVT %.3f mW"
              % (name, figures["leakage_rvt_mw"], figures["leakage_lvt_mw"], figures["leakage_slvt_mw"]))
    print("note: the SRAM views are typical only (%.2f V, %g C), so the ratios are of standard-cell power"
          % sram_conditions)
    print("power tables in %s (power.txt, power.csv, power_table.rst, power_table.md)" % options.out)
    failed = False
    for name, text in (("quarter", "quarter load"), ("idle", "idle")):
        ratio = power[name]["cells_mw"] / power["full"]["cells_mw"]
        verdict = "FAIL" if ratio > LIMITS[name] else "PASS"
        failed = failed or verdict == "FAIL"
        print("%s  %s standard-cell power at %s (%s): %.1f%% of full load, limit %.0f%%"
              % (verdict, text, corner, label, 100 * ratio, 100 * LIMITS[name]))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print("FAIL  the workload power could not be computed: %s" % error)
        sys.exit(2)
