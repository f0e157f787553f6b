#!/usr/bin/env python3
# ===========================================================================
# utilization.py -- core utilization of a layout, macros counted
# ===========================================================================

import os
import sys

from check_floorplan import UTILIZATION, UTILIZATION_TOLERANCE, core_box, read_def, read_lef

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeregfile_64x64.lef"]


def main():
    # A derivative names its own target (utilization.py DEF 0.64)
    if len(sys.argv) not in (2, 3):
        print("usage: utilization.py DEF [TARGET]")
        return 2
    target = float(sys.argv[2]) if len(sys.argv) == 3 else UTILIZATION
    masters = read_lef([os.path.join(PLATFORM, "lef", name) for name in LEFS])
    layout = read_def(sys.argv[1])
    units = layout["units"]

    # Cells, taps and macros count; fill and decap do not
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise RuntimeError("master %s of %s is not in the LEF" % (component["master"], name))
        kind = master["class"]
        if kind.startswith("CORE SPACER") or "DECAP" in component["master"] or component["master"].startswith("FILLER"):
            continue
        group = "macros" if kind.startswith("BLOCK") else "taps" if kind.startswith("CORE WELLTAP") else "cells"
        area[group] += master["size"][0] * master["size"][1]
    x0, y0, x1, y1 = core_box(layout)
    core = (x1 - x0) * (y1 - y0) / units ** 2
    if core <= 0 or area["cells"] <= 0:
        raise RuntimeError("no core or no cells in %s" % sys.argv[1])
    used = sum(area.values()) / core
    verdict = "PASS" if abs(used - target) <= UTILIZATION_TOLERANCE else "FAIL"
    print("%s  utilization (%s): %.2f%% of a %.1f um2 core, target %.0f%% within %.1f points "
          "(cells %.1f, taps %.1f, macros %.1f um2)"
          % (verdict, os.path.basename(sys.argv[1]), 100 * used, core, 100 * target,
             100 * UTILIZATION_TOLERANCE, area["cells"], area["taps"], area["macros"]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, KeyError, AttributeError) as error:
        print("FAIL  the utilization could not be measured: %s" % error)
        sys.exit(2)
