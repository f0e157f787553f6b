#!/usr/bin/env python3
# ===========================================================================
# eco_timing_compare.py -- endpoint slacks of two layouts compared
# ===========================================================================

import argparse
import collections
import sys

# A change above this, in ps, is listed for its cause
LISTED_PS = 3.0


def read(path):
    rows = collections.defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"eco_timing_compare.py: {path}:{number}: expected 6 fields")
            scene, check, end, slack, start, clock = fields
            rows[scene, check][end] = (float(slack), start, clock)
    if not rows:
        sys.exit(f"eco_timing_compare.py: {path} holds no endpoint")
    return rows


def worst(rows, clock=None):
    found = [(slack, end, start) for end, (slack, start, endpoint_clock) in rows.items()
             if clock is None or endpoint_clock == clock]
    return min(found) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--labels", nargs=2, default=["release 1.0", "ECO 1"])
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    if set(before) != set(after):
        sys.exit("eco_timing_compare.py: the two layouts were timed in different scenes")

    print(f"Worst slack in ps, {args.labels[0]} (before) and {args.labels[1]} (after), flow extraction")
    print()
    print(f"{'Scene':9s} {'Check':6s} {'Before':>8s} {'After':>8s} {'Change':>7s}")
    for key in sorted(before):
        old, new = worst(before[key]), worst(after[key])
        print(f"{key[0]:9s} {key[1]:6s} {old[0]:8.1f} {new[0]:8.1f} {new[0] - old[0]:+7.1f}")

    print()
    print("Worst ctrl_clk endpoint")
    for key in sorted(before):
        for label, rows in (("before", before[key]), ("after", after[key])):
            path = worst(rows, "ctrl_clk")
            if path:
                print(f"  {key[0]:9s} {key[1]:6s} {label:6s} {path[0]:8.1f}  {path[2]} to {path[1]}")

    print()
    print(f"Endpoints among the worst of both layouts whose slack changed by more than {LISTED_PS:.0f} ps")
    changed = []
    for key in sorted(before):
        for end in before[key].keys() & after[key].keys():
            old, new = before[key][end][0], after[key][end][0]
            if abs(new - old) > LISTED_PS:
                changed.append((key[0], key[1], end, old, new, after[key][end][2]))
    if not changed:
        print("  none")
    for scene, check, end, old, new, clock in sorted(changed, key=lambda row: -abs(row[4] - row[3])):
        print(f"  {scene:9s} {check:6s} {clock:9s} {old:8.1f} {new:8.1f} {new - old:+7.1f}  {end}")

    print()
    print("Endpoints among the worst of one layout only")
    for key in sorted(before):
        only_after = after[key].keys() - before[key].keys()
        only_before = before[key].keys() - after[key].keys()
        print(f"  {key[0]:9s} {key[1]:6s} after only {len(only_after):4d}, before only {len(only_before):4d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
