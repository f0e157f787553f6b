#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed layout held to floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

DIE_UM = (193.6, 161.3)
UTILIZATION = 0.54
ASPECT = 1.2
# The routed design may miss 54% by what the die band of one row and one
# site (31,100 to 31,300 um2) moves it. The placed design has yet to take the
# tree and repair, planned at 12% of the cells.
UTILIZATION_TOLERANCE = 0.002
PLACED_GROWTH = 0.032
CHANNEL_UM = 14.0
CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
ALLOWED_ORIENTS = {"N", "FN", "FS"}

EDGES = {
    "west": ["rx_", "tc_", "wr_", "rs_"],
    "east": ["cq_", "cs_"],
    "north": ["axil_", "core_clk", "ctrl_clk", "core_rst_n", "ctrl_rst_n",
              "scan_en", "test_mode", "scan_in", "scan_out"],
}
WEST_ORDER = ["rx_", "tc_", "wr_", "rs_"]
MIDDLE_PINS = ["core_clk", "ctrl_clk", "core_rst_n", "ctrl_rst_n"]
MIDDLE_TOLERANCE = 0.1

misses = []


def miss(text):
    misses.append(text)
    print("MISS  " + text)


def passed(text, start=None):
    """Reports a group as met when it added no miss since start."""
    if start is None or len(misses) == start:
        print("ok    " + text)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if match is None:
        raise RuntimeError("DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    layout["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, count_x, count_y, step_x, step_y))
    if not rows:
        raise RuntimeError("DEF has no rows")
    layout["rows"] = rows

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        if words[0] != "-":
            raise RuntimeError("unparsed component: " + statement[:80])
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    layout["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = statement.split()[1]
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = {
            "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "direction": direction.group(1) if direction else "",
            "net": net.group(1) if net else name,
            "use": use.group(1) if use else "SIGNAL",
        }
    layout["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES", text, re.M):
        for statement in statements(section(text, "BLOCKAGES")):
            if "PLACEMENT" not in statement:
                continue
            soft = "SOFT" in statement or "PARTIAL" in statement
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append((tuple(int(value) for value in rect.groups()), soft))
    layout["blockages"] = blockages

    special_layers = defaultdict(set)
    special_use = {}
    for statement in statements(section(text, "SPECIALNETS")):
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        special_use[name] = use.group(1) if use else "SIGNAL"
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)", statement):
            special_layers[name].add(layer)
    layout["special_layers"] = special_layers
    layout["special_use"] = special_use

    nets = {}
    net_layers = defaultdict(set)
    for statement in statements(section(text, "NETS")):
        words = statement.split()
        name = words[1]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = terms
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(M\d+)", statement):
            net_layers[name].add(layer)
    layout["nets"] = nets
    layout["net_layers"] = net_layers
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def core_box(layout):
    x0 = min(row[0] for row in layout["rows"])
    y0 = min(row[1] for row in layout["rows"])
    x1 = max(row[0] + row[2] * row[4] for row in layout["rows"])
    y1 = max(row[1] for row in layout["rows"]) + row_height(layout)
    return x0, y0, x1, y1


def row_height(layout):
    heights = sorted({row[1] for row in layout["rows"]})
    return min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)


def macro_boxes(layout, masters, units):
    boxes = {}
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise RuntimeError("master %s of %s is not in the LEF" % (component["master"], name))
        if not master["class"].startswith("BLOCK"):
            continue
        width, height = (round(value * units) for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height,
                       component["orient"])
    return boxes


def grid_steps(layout):
    site = min(row[4] for row in layout["rows"])
    return site, row_height(layout)


def check_outline(layout, masters, units, die_um=DIE_UM, target=UTILIZATION, growth=PLACED_GROWTH):
    x0, y0, x1, y1 = layout["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    site, row = (value / units for value in grid_steps(layout))
    aspect = width / height
    text = "die %.3f x %.3f um, aspect %.4f" % (width, height, aspect)

    # The die snaps to the site in x and to the row in y, so each side lies
    # within half a step of the frozen figure, and the aspect within what
    # those steps move it
    aspect_tolerance = (site / 2 + ASPECT * row / 2) / die_um[1]
    if abs(width - die_um[0]) > site / 2 or abs(height - die_um[1]) > row / 2:
        miss(text + ", frozen outline %g x %g um" % tuple(die_um))
    elif abs(aspect - ASPECT) > aspect_tolerance:
        miss(text + ", target %.2f within %.4f" % (ASPECT, aspect_tolerance))
    else:
        passed(text + ", frozen %g x %g um, aspect within %.4f of %.2f" % (tuple(die_um) + (aspect_tolerance, ASPECT)))

    cx0, cy0, cx1, cy1 = core_box(layout)
    used = 0.0
    for name, component in layout["components"].items():
        if component["status"] == "UNPLACED":
            miss("component %s is not placed" % name)
            continue
        master = masters[component["master"]]
        if master["class"].startswith("CORE SPACER") or "DECAP" in component["master"] \
                or component["master"].startswith("FILLER"):
            continue
        used += master["size"][0] * master["size"][1]
    core_area = (cx1 - cx0) * (cy1 - cy0) / units ** 2
    utilization = used / core_area
    low = target - growth - UTILIZATION_TOLERANCE
    high = target + UTILIZATION_TOLERANCE
    text = "utilization %.1f%% of a %.1f um2 core, placed range %.1f%% to %.1f%%" % (
        100 * utilization, core_area, 100 * low, 100 * high)
    if not low <= utilization <= high:
        miss(text)
    else:
        passed(text)


def overlap(a0, a1, b0, b1):
    return min(a1, b1) - max(a0, b0)


def check_macros(layout, masters, units):
    start = len(misses)
    boxes = macro_boxes(layout, masters, units)
    if not boxes:
        miss("no macros in the layout")
        return
    cx0, cy0, cx1, cy1 = core_box(layout)
    channel = CHANNEL_UM * units

    for name, (x0, y0, x1, y1, orient) in sorted(boxes.items()):
        if orient not in ALLOWED_ORIENTS:
            miss("macro %s is rotated (%s)" % (name, orient))
        if x0 < cx0 or y0 < cy0 or x1 > cx1 or y1 > cy1:
            miss("macro %s lies outside the core" % name)

    # Pin edges: R0 and MX have their pins on the west edge, MY on the east
    for name, (x0, y0, x1, y1, orient) in sorted(boxes.items()):
        if orient not in ALLOWED_ORIENTS:
            continue
        east = orient == "FN"
        free = (cx1 - x1) if east else (x0 - cx0)
        for other, (ox0, oy0, ox1, oy1, _) in boxes.items():
            if other == name or overlap(y0, y1, oy0, oy1) <= 0:
                continue
            if east and ox0 >= x1:
                free = min(free, ox0 - x1)
            if not east and ox1 <= x0:
                free = min(free, x0 - ox1)
        if free < channel:
            miss("pins of %s face %.3f um, less than %.0f um" % (name, free / units, CHANNEL_UM))

    # Narrow gaps beside macros must be closed to cells
    obstacles = dict(boxes)
    obstacles["core west"] = (cx0 - 1, cy0, cx0, cy1, "N")
    obstacles["core east"] = (cx1, cy0, cx1 + 1, cy1, "N")
    obstacles["core south"] = (cx0, cy0 - 1, cx1, cy0, "N")
    obstacles["core north"] = (cx0, cy1, cx1, cy1 + 1, "N")
    narrow = 0
    for left, (lx0, ly0, lx1, ly1, _) in obstacles.items():
        for right, (rx0, ry0, rx1, ry1, _) in obstacles.items():
            if left == right or (left.startswith("core") and right.startswith("core")):
                continue
            for gap, span, box in (
                    (rx0 - lx1, overlap(ly0, ly1, ry0, ry1), (lx1, max(ly0, ry0), rx0, min(ly1, ry1))),
                    (ry0 - ly1, overlap(lx0, lx1, rx0, rx1), (max(lx0, rx0), ly1, min(lx1, rx1), ry0))):
                if gap <= 0 or gap >= channel or span <= 0:
                    continue
                narrow += 1
                if not closed(layout, box):
                    miss("gap of %.3f um between %s and %s is open to cells" % (gap / units, left, right))
    passed("%d macros, %d narrow gaps beside them" % (len(boxes), narrow), start)

    rows_over = 0
    height = row_height(layout)
    for row in layout["rows"]:
        x0, y0 = row[0], row[1]
        x1 = x0 + row[2] * row[4]
        y1 = y0 + height
        for name, (mx0, my0, mx1, my1, _) in boxes.items():
            if overlap(x0, x1, mx0, mx1) > 0 and overlap(y0, y1, my0, my1) > 0:
                rows_over += 1
    if rows_over:
        miss("%d rows run under macros" % rows_over)
    soft = sum(1 for _, is_soft in layout["blockages"] if is_soft)
    passed("%d soft blockages at channel mouths" % soft, start)


def closed(layout, box):
    x0, y0, x1, y1 = box
    for (bx0, by0, bx1, by1), soft in layout["blockages"]:
        if not soft and bx0 <= x0 and by0 <= y0 and bx1 >= x1 and by1 >= y1:
            return True
    height = row_height(layout)
    for row in layout["rows"]:
        rx0, ry0 = row[0], row[1]
        rx1 = rx0 + row[2] * row[4]
        if overlap(rx0, rx1, x0, x1) > 0 and overlap(ry0, ry0 + height, y0, y1) > 0:
            return False
    return True


def check_pins(layout, units):
    start = len(misses)
    x0, y0, x1, y1 = layout["die"]
    sides = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            miss("pin %s is not placed" % name)
            continue
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        sides[name] = min(distances, key=distances.get)
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                miss("pin %s is on %s" % (name, layer))
    for name, side in sides.items():
        want = [edge for edge, prefixes in EDGES.items() if any(name.startswith(prefix) for prefix in prefixes)]
        if not want:
            miss("pin %s has no edge by its name" % name)
        elif side != want[0]:
            miss("pin %s is on the %s edge, not the %s" % (name, side, want[0]))
    spans = {}
    for prefix in WEST_ORDER:
        ys = [layout["pins"][name]["y"] for name, side in sides.items() if name.startswith(prefix) and side == "west"]
        if ys:
            spans[prefix] = (min(ys), max(ys))
    order = [prefix for prefix in WEST_ORDER if prefix in spans]
    for upper, lower in zip(order, order[1:]):
        if spans[lower][1] >= spans[upper][0]:
            miss("west pins %s* reach above %s*" % (lower, upper))
    middle = (x0 + x1) / 2
    middle_pins = [name for name in MIDDLE_PINS if sides.get(name) == "north"]
    if not middle_pins:
        miss("no clock or reset pin on the north edge")
    for name in middle_pins:
        offset = abs(layout["pins"][name]["x"] - middle)
        if offset > MIDDLE_TOLERANCE * (x1 - x0):
            miss("pin %s lies %.3f um from the middle of the north edge" % (name, offset / units))
    west_layers = {layer for name, side in sides.items() if side == "west" for layer in layout["pins"][name]["layers"]}
    if not west_layers <= {"M4", "M6"}:
        miss("west pins use %s" % ", ".join(sorted(west_layers - {"M4", "M6"})))
    passed("%d signal pins on their edges, west pins on %s, clocks and resets within %.0f%% of the width "
           "from the middle of the north edge" % (len(sides), " ".join(sorted(west_layers)), 100 * MIDDLE_TOLERANCE),
           start)


def check_layers(layout):
    start = len(misses)
    for net, layers in layout["special_layers"].items():
        if layout["special_use"].get(net) in ("POWER", "GROUND"):
            continue
        high = layers & set(SUPPLY_ONLY_LAYERS)
        if high:
            miss("special net %s is on %s" % (net, " ".join(sorted(high))))
    for net, layers in layout["net_layers"].items():
        high = layers - set(SIGNAL_LAYERS)
        if high:
            miss("net %s is routed on %s" % (net, " ".join(sorted(high))))
    supply = set()
    for net, layers in layout["special_layers"].items():
        if layout["special_use"].get(net) in ("POWER", "GROUND"):
            supply |= layers
    if not set(SUPPLY_ONLY_LAYERS) <= supply:
        miss("the supply grid does not reach %s" % " ".join(sorted(set(SUPPLY_ONLY_LAYERS) - supply)))
    passed("signal nets and pins on M1 to M7, supply on %s" % " ".join(sorted(supply)), start)


def check_settings(flow):
    start = len(misses)
    with open(os.path.join(flow, "floorplan.tcl")) as handle:
        floorplan = handle.read()
    with open(os.path.join(flow, "place.tcl")) as handle:
        place = handle.read()
    frozen = []
    for name in ("die_width", "die_height"):
        found = re.search(r"^\s*set\s+%s\s+(\S+)" % name, floorplan, re.M)
        frozen.append(float(found.group(1)) if found else None)
    if frozen != list(DIE_UM):
        miss("floorplan die is %s x %s um, not the frozen %.1f x %.1f um" % (
            tuple("not set" if value is None else "%.1f" % value for value in frozen) + DIE_UM))
    layers = re.findall(r"set_routing_layers\s+(.*)", place)
    if not layers:
        miss("place.tcl sets no routing layers")
    for setting in layers:
        for low, high in re.findall(r"-(?:signal|clock)\s+(M\d)-(M\d)", setting):
            if high not in SIGNAL_LAYERS or low not in SIGNAL_LAYERS:
                miss("routing layers %s-%s reach beyond M7" % (low, high))
    passed("settings: release 1.0's die %s x %s um in the floorplan script, layers %s" % (
        frozen[0], frozen[1], "; ".join(layers)), start)


def check_chains(layout, masters):
    start = len(misses)
    term_net = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            term_net[(inst, pin)] = net
    components = layout["components"]

    def driver(net):
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            if masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    roots = {}

    def clock_root(net):
        seen = []
        while net not in roots:
            seen.append(net)
            source = driver(net)
            if source is None or len(seen) > 64:
                raise RuntimeError("clock net %s has no port behind it" % net)
            inst, pin = source
            if inst == "PIN":
                roots[net] = pin
                break
            pins = masters[components[inst]["master"]]["pins"]
            upstream = "CLK" if "CLK" in pins else "A"
            if (inst, upstream) not in term_net:
                raise RuntimeError("clock cell %s has no %s" % (inst, upstream))
            net = term_net[(inst, upstream)]
        for step in seen:
            roots[step] = roots[net]
        return roots[net]

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    synchronizers = {name for name, component in components.items() if component["master"].startswith("DFFASR")}
    plain = [name for name, component in components.items() if re.match(r"DFF(H|L)Q", component["master"])]
    if plain:
        miss("%d flops have no scan input, such as %s" % (len(plain), plain[0]))

    enable_tree = port_tree(layout, masters, components, "scan_en")
    lengths = {}
    stitched = set()
    def downstream(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        inputs, ports, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout["nets"][current]:
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI" and inst in scan_flops:
                    inputs.append(inst)
                elif pin == "A" and re.match(r"(BUF|HB|INV)", components[inst]["master"]) \
                        and (inst, "Y") in term_net:
                    pending.append(term_net[(inst, "Y")])
        return inputs, ports

    for bit in range(CHAINS):
        entry = "scan_in[%d]" % bit
        end = "scan_out[%d]" % bit
        net = term_net.get(("PIN", entry))
        chain = []
        while net is not None:
            following, ports = downstream(net)
            if end in ports and not following:
                break
            if len(following) != 1:
                miss("chain %d: net %s feeds %d scan inputs" % (bit, net, len(following)))
                chain = None
                break
            flop = following[0]
            if flop in stitched:
                miss("chain %d: %s is stitched twice" % (bit, flop))
                chain = None
                break
            stitched.add(flop)
            chain.append(flop)
            net = term_net.get((flop, "QN"))
        if net is None:
            miss("chain %d does not reach %s" % (bit, end))
            continue
        if chain is None:
            continue
        if not chain:
            miss("chain %d is empty" % bit)
            continue
        clocks = {clock_root(term_net[(flop, "CLK")]) for flop in chain}
        if len(clocks) != 1:
            miss("chain %d mixes clocks %s" % (bit, " ".join(sorted(clocks))))
        for flop in chain:
            if enable_tree.get(term_net.get((flop, "SE")), 1) % 2:
                miss("chain %d: SE of %s is not driven by scan_en" % (bit, flop))
                break
        lengths[bit] = (sorted(clocks)[0], len(chain))
    unstitched = scan_flops - stitched
    if unstitched:
        miss("%d scan flops are in no chain, such as %s" % (len(unstitched), sorted(unstitched)[0]))
    if stitched & synchronizers:
        miss("a synchronizer flop is in a chain")
    if len(lengths) == CHAINS:
        by_clock = defaultdict(list)
        for clock, length in lengths.values():
            by_clock[clock].append(length)
        for clock, counts in by_clock.items():
            if max(counts) - min(counts) > 1:
                miss("%s chains range from %d to %d flops" % (clock, min(counts), max(counts)))
        longest = max(length for _, length in lengths.values())
        best = best_longest([sum(counts) for counts in by_clock.values()], CHAINS)
        if longest > best:
            miss("longest chain has %d flops where %d would do" % (longest, best))
        passed("%d chains, %s" % (len(lengths), ", ".join(
            "%s %d x %d to %d" % (clock, len(counts), min(counts), max(counts)) for clock, counts in sorted(by_clock.items()))), start)
    else:
        miss("%d of %d chains traced" % (len(lengths), CHAINS))


def port_tree(layout, masters, components, port):
    """Nets that carry a port's value through buffers, with the inversion count."""
    term_net = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            term_net[(inst, pin)] = net
    start = term_net.get(("PIN", port))
    tree = {}
    pending = [(start, 0)] if start else []
    while pending:
        net, inversions = pending.pop()
        if net in tree:
            continue
        tree[net] = inversions
        for inst, pin in layout["nets"][net]:
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if re.match(r"(BUF|HB|INV)", master) and pin == "A" and (inst, "Y") in term_net:
                pending.append((term_net[(inst, "Y")], inversions + master.startswith("INV")))
    return tree


def best_longest(counts, chains):
    """Least longest chain when the domains share the chains."""
    if len(counts) == 1:
        return -(-counts[0] // chains)
    return min(max(-(-counts[0] // share), best_longest(counts[1:], chains - share))
               for share in range(1, chains - len(counts) + 2))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--flow", default=os.path.join(root, "flow"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    # A derivative's outline, its routed utilization and the growth from
    # placement to routing that its placed band allows; release 1.0's by default
    parser.add_argument("--die", nargs=2, type=float, default=list(DIE_UM), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--placed-growth", type=float, default=PLACED_GROWTH)
    options = parser.parse_args()

    lef = os.path.join(options.platform, "lef")
    masters = read_lef([os.path.join(lef, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeregfile_64x64.lef")])
    layout = read_def(options.def_file)
    units = layout["units"]

    check_settings(options.flow)
    check_outline(layout, masters, units, options.die, options.utilization, options.placed_growth)
    check_macros(layout, masters, units)
    check_pins(layout, units)
    check_layers(layout)
    check_chains(layout, masters)

    if misses:
        print("FAIL  %d misses" % len(misses))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL  the check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(2)
