#!/usr/bin/env python3
# ===========================================================================
# check_sources.py -- sign-off power sources against the floorplan's bumps
# ===========================================================================

import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        found = tomllib.load(handle).get("power", {}).get("sources")
    if not found:
        sys.exit(f"check_sources.py: {path} has no power.sources")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_sources.py CONFIG.toml FLOORPLAN_SOURCES.toml")
    configured, placed = sources(sys.argv[1]), sources(sys.argv[2])
    if configured == placed:
        print(f"power sources: {sum(len(points) for points in placed.values())} bump points agree")
        return 0
    print(f"power sources in {sys.argv[1]} differ from the floorplan's {sys.argv[2]}:")
    for net in sorted(set(configured) | set(placed)):
        if configured.get(net) != placed.get(net):
            print(f"  {net}: configured {configured.get(net)}")
            print(f"  {net}: floorplan  {placed.get(net)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
