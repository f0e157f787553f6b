#!/usr/bin/env python3
# ===========================================================================
# slvt_share.py -- share of SLVT cells in a netlist
# ===========================================================================

import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.32
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def main():
    if len(sys.argv) != 2:
        print("usage: slvt_share.py NETLIST")
        return 2
    path = sys.argv[1]

    # Fill, tap and decap cells have no logic function, so they are not counted
    flavors = Counter()
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and not match.group(1).startswith(PHYSICAL):
                flavors[match.group(2)] += 1
    total = sum(flavors.values())
    if total == 0:
        print("FAIL  no standard cells in %s" % path)
        return 2

    share = flavors["SL"] / total
    if share > SLVT_LIMIT:
        print("MISS  %.1f%% of cells are SLVT, limit %.0f%%" % (100 * share, 100 * SLVT_LIMIT))
    print("threshold voltages (%s): RVT %d, LVT %d, SLVT %d of %d cells (%.1f%% SLVT, limit %.0f%%)"
          % (os.path.basename(path), flavors["R"], flavors["L"], flavors["SL"], total, 100 * share, 100 * SLVT_LIMIT))
    return 1 if share > SLVT_LIMIT else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print("FAIL  the SLVT count could not run: %s" % error)
        sys.exit(2)
