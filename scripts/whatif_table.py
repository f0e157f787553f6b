#!/usr/bin/env python3
# ===========================================================================
# whatif_table.py -- failing endpoints by unit and path group
# ===========================================================================

import argparse
import collections
import sys

RESETS = {"core_rst_n", "ctrl_rst_n"}


def is_port(name):
    return "/" not in name


def unit(name):
    if is_port(name):
        return "ports"
    cell = name.split("/")[0]
    return cell.split(".")[0].removeprefix("u_") if "." in cell else "top"


def group(start, end, launch, capture):
    if start in RESETS:
        return "reset"
    if is_port(start) and is_port(end):
        return "in to out"
    if is_port(start):
        return "in to reg"
    if is_port(end):
        return "reg to out"
    if launch == capture:
        return launch
    return f"{launch} to {capture}"


def read(paths):
    rows = []
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    sys.exit(f"{path}:{number}: expected 7 fields, read {len(fields)}")
                scene, check, end, slack, start, launch, capture = fields
                rows.append((scene, check, end, float(slack), start, launch, capture))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    options = parser.parse_args()

    rows = read(options.tables)
    if not rows:
        sys.exit("no endpoints read")
    scenes = sorted({(row[0], row[1]) for row in rows})

    print("Failing endpoints and worst slack (ps) by scene and check")
    print(f"  {'scene':10} {'check':6} {'endpoints':>9} {'failing':>8} {'WNS':>9} {'TNS':>11}")
    for scene, check in scenes:
        slacks = [row[3] for row in rows if row[0] == scene and row[1] == check]
        failing = [slack for slack in slacks if slack < 0]
        print(f"  {scene:10} {check:6} {len(slacks):9d} {len(failing):8d} {min(slacks):9.1f} {sum(failing):11.1f}")

    for scene, check in scenes:
        selected = [row for row in rows if row[0] == scene and row[1] == check]
        by_group = collections.defaultdict(list)
        for row in selected:
            by_group[group(row[4], row[2], row[5], row[6])].append(row)
        print()
        print(f"{scene} {check}: failing endpoints and worst path by path group")
        for name in sorted(by_group):
            worst = min(by_group[name], key=lambda row: row[3])
            failing = sum(1 for row in by_group[name] if row[3] < 0)
            print(f"  {name:22} {failing:6d} failing  worst {worst[3]:8.1f}  {worst[4]} to {worst[2]}")
        by_unit = collections.Counter(unit(row[2]) for row in selected if row[3] < 0)
        if by_unit:
            print(f"{scene} {check}: failing endpoints by unit")
            for name, count in by_unit.most_common():
                print(f"  {name:22} {count:6d}")


main()
