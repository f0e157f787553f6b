#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py -- size of the changed registers' fan-in cones
# ===========================================================================

import argparse
import glob
import os
import re
import sys

from eco_counter_patch import Netlist, read_netlist

# Registers and clock-gate enables that the counter clear changes
CHANGED = {
    "counters":     (r"u_control_regs\.counter_q\[\d+\]\[\d+\]\$.*", "D"),
    "counter gate": (r"u_clock_control\.u_gate_counter\.u_cell", "ENA"),
}


def cell_areas(lef_dir):
    areas = {}
    for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")):
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    if not areas:
        sys.exit(f"eco_cones.py: no cell sizes in {lef_dir}")
    return areas


def measure(path, areas):
    netlist = Netlist(read_netlist(path))
    figures = {}
    for label, (pattern, pin) in CHANGED.items():
        names = [name for name in netlist.instances if re.fullmatch(pattern, name)]
        if not names:
            sys.exit(f"eco_cones.py: nothing in {path} matches {pattern}")
        gates = set()
        for name in names:
            gates |= netlist.cone(netlist.pins(name)[pin])
        missing = {netlist.cell(gate) for gate in gates if netlist.cell(gate) not in areas}
        if missing:
            sys.exit(f"eco_cones.py: no size for {sorted(missing)}")
        figures[label] = (len(names), len(gates), sum(areas[netlist.cell(gate)] for gate in gates))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    areas = cell_areas(args.lef_dir)
    before = measure(args.before, areas)
    after = measure(args.after, areas)

    print("Fan-in cones of the changed registers, from synthesis")
    print(f"  before: {args.before}")
    print(f"  after:  {args.after}")
    print()
    print(f"{'Cone':14s} {'Sinks':>5s} {'Cells before':>12s} {'Cells after':>11s} {'Added':>6s} "
          f"{'um2 before':>10s} {'um2 after':>9s} {'Added um2':>9s}")
    total_cells = 0
    total_area = 0.0
    for label in CHANGED:
        sinks, cells_before, area_before = before[label]
        _, cells_after, area_after = after[label]
        total_cells += cells_after - cells_before
        total_area += area_after - area_before
        print(f"{label:14s} {sinks:5d} {cells_before:12d} {cells_after:11d} {cells_after - cells_before:+6d} "
              f"{area_before:10.3f} {area_after:9.3f} {area_after - area_before:+9.3f}")
    print(f"{'net change':14s} {'':5s} {'':12s} {'':11s} {total_cells:+6d} {'':10s} {'':9s} {total_area:+9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
