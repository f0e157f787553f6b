#!/usr/bin/env python3
# ===========================================================================
# ir_drop.py -- static IR drop per rail at 1.25 times full-load power
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys

from gate_sim import CannotRun, ROOT, require
from workload_power import timer_saif

DROP_LIMIT = 0.03
SUPPLY = 0.7
SCALE = 1.25
SCOPE = "activity_window/bench/dut"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--saif", required=True, help="activity of the full workload")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    require(options.def_file, options.spef, options.sources, options.sdc)
    saif = os.path.join(options.out, "workload_full.saif")
    timer_saif(options.saif, saif)
    for name in os.listdir(options.out):
        if name.endswith((".png", ".csv")):
            os.remove(os.path.join(options.out, name))

    environment = dict(os.environ, IR_DEF=options.def_file, IR_SPEF=options.spef, IR_SAIF=saif, IR_SCOPE=SCOPE,
                       IR_SOURCES=options.sources, IR_OUT=options.out, SDC_FUNC=options.sdc, QT_QPA_PLATFORM="offscreen",
                       PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    log = os.path.join(options.out, "ir_drop.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts", "ir_drop.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun("the grid analysis ran past %d s" % options.timeout)
    text = open(log, errors="replace").read()
    if status != 0:
        raise CannotRun("the grid analysis ended with %d (%s)" % (status, log))

    # Worst drop and total power of each analysis, from its report
    drops = {}
    powers = {}
    for net, phase, report in re.findall(r"^IR analysis (\w+) (\w+)\n(.*?)^#{20,}\s*$", text, re.M | re.S):
        worst = re.search(r"Worstcase IR drop:\s*([-\d.e+]+)\s*V", report)
        power = re.search(r"Total power\s*:\s*([-\d.e+]+)\s*W", report)
        if not worst or not power:
            raise CannotRun("no worst drop for %s in the %s analysis (%s)" % (net, phase, log))
        drops[(net, phase)] = abs(float(worst.group(1)))
        powers[(net, phase)] = float(power.group(1))
    for net in ("VDD", "VSS"):
        for phase in ("full", "scaled", "maps"):
            if (net, phase) not in drops:
                raise CannotRun("no %s analysis of %s (%s)" % (phase, net, log))
        picture = os.path.join(options.out, "ir_map_%s.png" % net)
        if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
            raise CannotRun("no map %s" % picture)

        # The drop is linear in the load, so anything else means the loads
        # were not applied as intended
        if abs(drops[(net, "scaled")] - SCALE * drops[(net, "full")]) > 0.01 * SCALE * drops[(net, "full")] \
                or abs(drops[(net, "maps")] - drops[(net, "full")]) > 0.01 * drops[(net, "full")]:
            raise CannotRun("%s drops %.2f, %.2f and %.2f mV at full, scaled and full load again"
                            % (net, 1000 * drops[(net, "full")], 1000 * drops[(net, "scaled")], 1000 * drops[(net, "maps")]))

    misses = []
    label = os.path.basename(options.def_file)
    for net in ("VDD", "VSS"):
        drop = drops[(net, "scaled")]
        if drop > DROP_LIMIT * SUPPLY:
            misses.append("%s drops %.1f mV (%.2f%%) at %.2f x full load, limit %.0f%%"
                          % (net, 1000 * drop, 100 * drop / SUPPLY, SCALE, 100 * DROP_LIMIT))
    for line in misses:
        print("MISS  " + line)
    print("IR drop at %.2f x full load (%s, TT, %.1f mW at full load): VDD %.1f mV (%.2f%%), VSS %.1f mV (%.2f%%), "
          "limit %.0f%%; maps at full load in %s"
          % (SCALE, label, 1000 * powers[("VDD", "full")], 1000 * drops[("VDD", "scaled")],
             100 * drops[("VDD", "scaled")] / SUPPLY, 1000 * drops[("VSS", "scaled")],
             100 * drops[("VSS", "scaled")] / SUPPLY, 100 * DROP_LIMIT, options.out))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError) as error:
        print("FAIL  the IR drop check could not run: %s" % error)
        sys.exit(2)
