#!/usr/bin/env python3
# ===========================================================================
# gated_flops.py -- share of flops behind a functional clock gate
# ===========================================================================

import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import read_lef

SHARE_LIMIT = 0.95
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeregfile_64x64.lef"]

NAME = r"(?:\\\S+|[^\s()]+)"
INSTANCE = re.compile(r"^(\S+)\s+(%s)\s*\((.*)\)$" % NAME, re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(%s)?\s*\)" % NAME)
ASSIGN = re.compile(r"^assign\s+(%s)\s*=\s*(%s)$" % (NAME, NAME))
DECLARATION = ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1")


class CannotRun(Exception):
    pass


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, masters):
    """Cells with their pins, and the driver of every net."""
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    cells = {}
    drivers = {}
    inputs = set()
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("input "):
            inputs.update(bare(name) for name in re.sub(r"^input\s+(\[[^]]*\]\s*)?", "", statement).split(","))
        if not statement or statement.split()[0] in DECLARATION:
            continue
        assign = ASSIGN.match(statement)
        if assign:
            drivers[bare(assign.group(1))] = ("assign", bare(assign.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) not in masters:
            raise CannotRun("statement not understood: %s" % statement[:100])
        master, name = match.group(1), bare(match.group(2))
        pins = {pin: bare(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if masters[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = ("cell", name, pin)
    return cells, drivers, {name.strip() for name in inputs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    options = parser.parse_args()
    label = os.path.basename(options.netlist)

    masters = read_lef([os.path.join(PLATFORM, "lef", name) for name in LEFS])
    cells, drivers, inputs = read_netlist(options.netlist, masters)

    # A constant enable comes from a tie cell, a literal or no driver at all,
    # through buffers
    def constant(net):
        while True:
            if re.match(r"^\d*'[bh][01]$", net):
                return True
            driver = drivers.get(net)
            if driver is None:
                return re.sub(r"\[\d+\]$", "", net) not in inputs
            if driver[0] == "assign":
                net = driver[1]
                continue
            master, pins = cells[driver[1]]
            if master.startswith("TIE"):
                return True
            if re.match(r"(BUF|HB|INV)", master) and "A" in pins:
                net = pins["A"]
                continue
            return False

    # Back from a clock pin through buffers, inverters and gates to a port
    def trace(net):
        gates = []
        while True:
            driver = drivers.get(net)
            if driver is None:
                return gates, net
            if driver[0] == "assign":
                net = driver[1]
                continue
            master, pins = cells[driver[1]]
            if master.startswith("ICG"):
                gates.append((driver[1], not constant(pins.get("ENA", "1'b1"))))
                net = pins["CLK"]
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                net = pins["A"]
            else:
                return gates, "%s (%s)" % (driver[1], master)

    flops = {name: pins for name, (master, pins) in cells.items() if re.match(r"(SDF|DFF)", master)}
    if not flops:
        raise CannotRun("no flops in %s" % options.netlist)
    gated = 0
    roots = Counter()
    constant_gates = set()
    ungated = []
    for name, pins in sorted(flops.items()):
        gates, root = trace(pins["CLK"])
        roots[root] += 1
        constant_gates.update(gate for gate, functional in gates if not functional)
        if any(functional for _, functional in gates):
            gated += 1
        else:
            ungated.append(name)

    # Every clock must come from a port
    misses = []
    for root, count in sorted(roots.items()):
        if root not in ("core_clk", "ctrl_clk"):
            misses.append("%d flops are clocked from %s, not from a clock port" % (count, root))
    share = gated / len(flops)
    if share < SHARE_LIMIT:
        misses.append("%.1f%% of flops behind a functional clock gate, limit %.0f%%" % (100 * share, 100 * SHARE_LIMIT))
    for text in misses:
        print("MISS  " + text)
    print("ungated flops: %s%s" % (", ".join(ungated[:8]), " and %d more" % (len(ungated) - 8) if len(ungated) > 8 else ""))
    print("clock gating (%s): %d of %d flops (%.1f%%) behind a gate with a functional enable, limit %.0f%%; "
          "%d gates with a constant enable" % (label, gated, len(flops), 100 * share, 100 * SHARE_LIMIT,
                                               len(constant_gates)))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError, RuntimeError) as error:
        print("FAIL  the clock gating check could not run: %s" % error)
        sys.exit(2)
