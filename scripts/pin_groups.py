#!/usr/bin/env python3
# ===========================================================================
# pin_groups.py -- pin groups and supply straps of a layout
# ===========================================================================

import argparse
import re
import sys

# Interfaces by port name prefix; every other signal pin is a group of its own
INTERFACES = [
    ("rx_", "rx_ receive stream"),
    ("tc_", "tc_ transport completions"),
    ("wr_", "wr_ work requests"),
    ("rs_", "rs_ response sends"),
    ("cq_", "cq_ command queue"),
    ("cs_", "cs_ command status"),
    ("axil_", "axil_ control port"),
    ("scan_in[", "scan pairs"),
    ("scan_out[", "scan pairs"),
]

EDGE_ORDER = ["west", "north", "east", "south"]
STRAP_LAYERS = ["M8", "M9"]

# A straight stripe of a special net; vias and patches carry no two points
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def read_pins(path):
    units = None
    die = None
    statements = []
    stripes = []
    section = None
    current = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise RuntimeError("die area is not a rectangle: " + line.strip())
                    die = tuple(numbers)
                elif words[:1] in (["PINS"], ["SPECIALNETS"]):
                    section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "PINS":
                current.append(line.strip())
                if line.rstrip().endswith(";"):
                    statements.append(" ".join(current))
                    current = []
            else:
                if words[:1] == ["-"]:
                    net = words[1]
                stripe = STRIPE.search(line)
                if stripe:
                    layer, width, x0, y0, x1, y1 = stripe.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    stripes.append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    if units is None or die is None:
        raise RuntimeError(path + " has no UNITS or DIEAREA")
    if not statements:
        raise RuntimeError(path + " has no PINS section")
    if current:
        raise RuntimeError("unterminated pin statement: " + " ".join(current)[:80])

    pins = []
    for statement in statements:
        head = re.match(r"-\s+(\S+)\s", statement)
        if not head:
            raise RuntimeError("unparsed pin statement: " + statement[:80])
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        ports = []
        for text in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            if not place:
                raise RuntimeError("pin %s is not placed" % head.group(1))
            if place.group(3) != "N":
                raise RuntimeError("pin %s has orientation %s" % (head.group(1), place.group(3)))
            x, y = int(place.group(1)), int(place.group(2))
            shapes = []
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
            if not shapes:
                raise RuntimeError("pin %s has no shapes" % head.group(1))
            ports.append({"x": x, "y": y, "shapes": shapes})
        pins.append({"name": head.group(1).replace("\\", ""), "use": use.group(1) if use else "SIGNAL",
                     "ports": ports})
    return units, die, pins, stripes


def edge_of(pin, die, units):
    x, y = pin["ports"][0]["x"], pin["ports"][0]["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > units:
        raise RuntimeError("pin %s lies %.3f um inside the die" % (pin["name"], distances[edge] / units))
    along = y if edge in ("west", "east") else x
    return edge, along


def group_of(name):
    for prefix, label in INTERFACES:
        if name.startswith(prefix):
            return label
    return name


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def pin_runs(units, die, pins):
    by_edge = {edge: [] for edge in EDGE_ORDER}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, along = edge_of(pin, die, units)
        layers = sorted({shape[0] for port in pin["ports"] for shape in port["shapes"]})
        by_edge[edge].append((along, pin["name"], layers))

    runs = []
    for edge in EDGE_ORDER:
        # West and east are read from north to south, north and south from west to east
        ordered = sorted(by_edge[edge], reverse=edge in ("west", "east"))
        for along, name, layers in ordered:
            group = group_of(name)
            if runs and runs[-1]["edge"] == edge and runs[-1]["group"] == group:
                run = runs[-1]
            else:
                run = {"edge": edge, "group": group, "names": [], "layers": set(), "from": along}
                runs.append(run)
            run["names"].append(name)
            run["layers"].update(layers)
            run["to"] = along
    for run in runs:
        if run["group"] == "scan pairs":
            bits = sorted({bit_of(name) for name in run["names"]})
            run["group"] = "scan pairs %d to %d" % (bits[0], bits[-1])
    return runs


def supply_pins(pins):
    found = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = [shape for port in pin["ports"] for shape in port["shapes"]]
        found.append((pin["name"], sorted({shape[0] for shape in shapes}), len(shapes)))
    return found


def supply_straps(units, stripes):
    straps = []
    for net in sorted({stripe[0] for stripe in stripes}):
        for layer in STRAP_LAYERS:
            on_layer = [stripe for stripe in stripes if stripe[0] == net and stripe[1] == layer and stripe[2] > 0]
            if not on_layer:
                continue
            vertical = [stripe for stripe in on_layer if stripe[3] == stripe[5]]
            horizontal = [stripe for stripe in on_layer if stripe[4] == stripe[6]]
            for direction, group, centre, low, high in (("vertical", vertical, 3, 4, 6),
                                                         ("horizontal", horizontal, 4, 3, 5)):
                if not group:
                    continue
                straps.append({
                    "net": net, "layer": layer, "direction": direction,
                    "centres": sorted({stripe[centre] / units for stripe in group}),
                    "widths": sorted({stripe[2] / units for stripe in group}),
                    "span": (min(min(stripe[low], stripe[high]) for stripe in group) / units,
                             max(max(stripe[low], stripe[high]) for stripe in group) / units),
                })
    return straps


def print_text(path, units, die, runs, supplies, straps):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print("Pin groups of %s" % path)
    print("Die %.3f x %.3f um. Positions along the edge in um: y on west and east, x on north and south." %
          (width, height))
    print("")
    print("%-6s %-32s %5s %9s %9s  %s" % ("edge", "group", "pins", "from", "to", "layers"))
    for run in runs:
        print("%-6s %-32s %5d %9.3f %9.3f  %s" % (run["edge"], run["group"], len(run["names"]),
                                                  run["from"] / units, run["to"] / units,
                                                  " ".join(sorted(run["layers"]))))
    print("")
    for edge in EDGE_ORDER:
        count = sum(len(run["names"]) for run in runs if run["edge"] == edge)
        print("%-6s %5d pins" % (edge, count))
    print("")
    print("Supply pins")
    for name, layers, count in supplies:
        print("%-4s %d shapes on %s" % (name, count, " ".join(layers)))
    print("")
    print("Supply straps on %s, centres in um" % " and ".join(STRAP_LAYERS))
    for strap in straps:
        print("%-4s %-3s %-10s %2d straps, width %s um, from %.3f to %.3f um, centres %s" % (
            strap["net"], strap["layer"], strap["direction"], len(strap["centres"]),
            "/".join("%.3f" % value for value in strap["widths"]), strap["span"][0], strap["span"][1],
            " ".join("%.3f" % value for value in strap["centres"])))


def print_rst(path, units, runs):
    rows = [("Edge", "Group", "Pins", "From (um)", "To (um)", "Layers")]
    for run in runs:
        # Port names as literals, or a trailing underscore reads as a link
        group = re.sub(r"^(\S+_) ", r"``\1`` ", run["group"])
        if " " not in group:
            group = "``%s``" % group
        rows.append((run["edge"].capitalize(), group, str(len(run["names"])),
                     "%.1f" % (run["from"] / units), "%.1f" % (run["to"] / units),
                     ", ".join(sorted(run["layers"]))))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    border = "   " + " ".join("=" * width for width in widths)
    print(".. Generated by scripts/pin_groups.py from %s." % path)
    print("")
    print(".. table:: Pin groups")
    print("")
    print(border)
    for index, row in enumerate(rows):
        print(("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
        if index == 0:
            print(border)
    print(border)


def main():
    parser = argparse.ArgumentParser(description="Print the pin groups and supply straps of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--rst", action="store_true", help="print the pin groups as a reStructuredText table")
    options = parser.parse_args()
    try:
        units, die, pins, stripes = read_pins(options.def_file)
        runs = pin_runs(units, die, pins)
        supplies = supply_pins(pins)
        straps = supply_straps(units, stripes)
    except (OSError, RuntimeError) as error:
        print("pin_groups.py: %s" % error, file=sys.stderr)
        return 1
    if not runs:
        print("pin_groups.py: no signal pins in %s" % options.def_file, file=sys.stderr)
        return 1
    if options.rst:
        print_rst(options.def_file, units, runs)
    else:
        print_text(options.def_file, units, die, runs, supplies, straps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
