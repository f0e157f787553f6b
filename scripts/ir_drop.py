#!/usr/bin/env python3
# ===========================================================================
# ir_drop.py -- static IR drop per rail at 1.25 times full-load power
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys

from gate_sim import CannotRun, ROOT, design, functional_sdc, require
from workload_power import timer_saif

DROP_LIMIT = 0.03
SUPPLY = 0.7
SCALE = 1.25
SCOPE = "activity_window/bench/dut"
RAILS = ("VDD", "VSS")

# A bump that takes less than this share of its rail's mean bump current is
# taken as not connected
FED_SHARE = 0.05


# Current into each source square, summed over the grid segments that cross
# its edge; the nodes inside it are tied to the supply, so every crossing
# carries current the same way
def source_currents(path, boxes):
    require(path)
    currents = [0.0] * len(boxes)
    inside = lambda layer, x, y, box: layer == "M9" and box[0] <= x <= box[2] and box[1] <= y <= box[3]
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("Node0 Layer"):
            raise CannotRun("%s is no current report" % path)
        for line in handle:
            if "M9" not in line:
                continue
            fields = line.split(",")
            if len(fields) != 7:
                raise CannotRun("unparsed line in %s: %s" % (path, line.strip()))
            first = (fields[0], float(fields[1]), float(fields[2]))
            second = (fields[3], float(fields[4]), float(fields[5]))
            for index, box in enumerate(boxes):
                if inside(*first, box) != inside(*second, box):
                    currents[index] += float(fields[6])
    return currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--saif", required=True, help="activity of the full workload")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", help="default: the design file's functional SDC")
    parser.add_argument("--source-size", type=float, help="side of a square source in um (default: the strap's width)")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    options.sdc = options.sdc or functional_sdc(design())
    require(options.def_file, options.spef, options.sources, options.sdc)
    saif = os.path.join(options.out, "workload_full.saif")
    timer_saif(options.saif, saif)
    for name in os.listdir(options.out):
        if name.endswith((".png", ".csv")):
            os.remove(os.path.join(options.out, name))

    environment = dict(os.environ, IR_DEF=options.def_file, IR_SPEF=options.spef, IR_SAIF=saif, IR_SCOPE=SCOPE,
                       IR_SOURCES=options.sources, IR_OUT=options.out, SDC_FUNC=options.sdc, QT_QPA_PLATFORM="offscreen",
                       IR_SOURCE_SIZE="" if options.source_size is None else str(options.source_size),
                       IR_SUPPLY=str(SUPPLY), IR_SCALE=str(SCALE), IR_LIMIT=str(DROP_LIMIT),
                       PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    log = os.path.join(options.out, "ir_drop.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit",
                                     os.path.join(ROOT, "scripts", "ir_drop.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun("the grid analysis ran past %d s" % options.timeout)
    text = open(log, errors="replace").read()
    if status != 0:
        raise CannotRun("the grid analysis ended with %d (%s)" % (status, log))

    # Worst drop and total power of each analysis, from its report
    drops = {}
    for net, phase, report in re.findall(r"^IR analysis (\w+) (\w+)\n(.*?)^#{20,}\s*$", text, re.M | re.S):
        worst = re.search(r"Worstcase IR drop:\s*([-\d.e+]+)\s*V", report)
        if not worst:
            raise CannotRun("no worst drop for %s in the %s analysis (%s)" % (net, phase, log))
        drops[(net, phase)] = abs(float(worst.group(1)))
    load = re.search(r"^IR load full ([-\d.e+]+)$", text, re.M)
    if not load or float(load.group(1)) <= 0:
        raise CannotRun("no full-load power in %s" % log)
    power = float(load.group(1))
    sources = {net: [] for net in RAILS}
    for net, x, y, *box in re.findall(r"^IR source (\w+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)$",
                                      text, re.M):
        sources[net].append(((float(x), float(y)), [float(value) for value in box]))
    worst = {}
    for net, phase, peak, x, y, inst in re.findall(r"^IR worst (\w+) (\w+) ([-\d.e+]+) ([-\d.]+) ([-\d.]+) (\S+)$",
                                                  text, re.M):
        worst[(net, phase)] = (float(peak), float(x), float(y), inst)

    for net in RAILS:
        for phase in ("full", "scaled"):
            if (net, phase) not in drops or (net, phase) not in worst:
                raise CannotRun("no %s analysis of %s (%s)" % (phase, net, log))

            # The report rounds to three digits, so the figures are the
            # worst pin's
            if abs(worst[(net, phase)][0] - drops[(net, phase)]) > 0.01 * drops[(net, phase)]:
                raise CannotRun("the worst %s pin drops %.2f mV at %s load, the report %.2f mV"
                                % (net, 1000 * worst[(net, phase)][0], phase, 1000 * drops[(net, phase)]))
            drops[(net, phase)] = worst[(net, phase)][0]
        if not sources[net]:
            raise CannotRun("no sources of %s (%s)" % (net, log))
        picture = os.path.join(options.out, "ir_map_%s.png" % net)
        if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
            raise CannotRun("no map %s" % picture)

        # The drop is linear in the load, so anything else means the loads
        # were not applied as intended
        full, scaled = drops[(net, "full")], drops[(net, "scaled")]
        if abs(scaled - SCALE * full) > 0.01 * SCALE * full:
            raise CannotRun("%s drops %.2f and %.2f mV at full and scaled load" % (net, 1000 * full, 1000 * scaled))

        # Every bump must carry a share of the rail's current, and together
        # they must carry all of it
        currents = source_currents(os.path.join(options.out, "%s_full_current.csv" % net),
                                   [box for _, box in sources[net]])
        total = power / SUPPLY
        for (x, y), current in zip([point for point, _ in sources[net]], currents):
            print("bump %s (%.2f, %.2f): %.2f mA at full load" % (net, x, y, 1000 * current))
        unfed = ["(%.2f, %.2f)" % point for (point, _), current in zip(sources[net], currents)
                 if current < FED_SHARE * total / len(currents)]
        if unfed:
            raise CannotRun("%d of %d %s bumps feed no current (under %.0f%% of the mean): %s"
                            % (len(unfed), len(currents), net, 100 * FED_SHARE, ", ".join(unfed)))
        if abs(sum(currents) - total) > 0.01 * total:
            raise CannotRun("the %s bumps carry %.2f mA of the %.2f mA that the load draws"
                            % (net, 1000 * sum(currents), 1000 * total))

    # Figures per rail
    label = os.path.basename(options.def_file)
    misses = []
    with open(os.path.join(options.out, "ir_drop.csv"), "w") as summary:
        summary.write("rail,full_load_mw,drop_full_mv,drop_full_pct,drop_scaled_mv,drop_scaled_pct,"
                      "worst_x_um,worst_y_um,worst_instance,limit_pct\n")
        for net in RAILS:
            full, scaled = drops[(net, "full")], drops[(net, "scaled")]
            _, x, y, inst = worst[(net, "scaled")]
            summary.write("%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.2f,%.2f,%s,%.1f\n"
                          % (net, 1000 * power, 1000 * full, 100 * full / SUPPLY, 1000 * scaled, 100 * scaled / SUPPLY,
                             x, y, inst, 100 * DROP_LIMIT))
            print("IR %s (%s, TT): %.2f mV (%.2f%%) at full load, %.2f mV (%.2f%%) at %.2f x, worst at (%.2f, %.2f) %s"
                  % (net, label, 1000 * full, 100 * full / SUPPLY, 1000 * scaled, 100 * scaled / SUPPLY, SCALE,
                     x, y, inst))
            if scaled > DROP_LIMIT * SUPPLY:
                misses.append("%s drops %.1f mV (%.2f%%) at %.2f x full load, limit %.0f%%"
                              % (net, 1000 * scaled, 100 * scaled / SUPPLY, SCALE, 100 * DROP_LIMIT))
    for line in misses:
        print("MISS  " + line)
    print("IR drop at %.2f x full load (%s, TT, %.2f mW at full load): VDD %.2f%%, VSS %.2f%%, limit %.0f%%; maps in %s"
          % (SCALE, label, 1000 * power, 100 * drops[("VDD", "scaled")] / SUPPLY,
             100 * drops[("VSS", "scaled")] / SUPPLY, 100 * DROP_LIMIT, options.out))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError) as error:
        print("FAIL  the IR drop check could not run: %s" % error)
        sys.exit(2)
