#!/usr/bin/env python3
# ===========================================================================
# eco_counter_patch.py -- counter clear patch for the routed netlist
# ===========================================================================

import argparse
import collections
import re
import sys

EVENTS = 9
WIDTH = 32
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "fake")
BUFFERS = ("BUF", "HB", "INV")

# Window of fill taken out around each new cell, in um
WINDOW_X = 1.5
WINDOW_Y = 0.27

CELLS = {
    "write_high":  "NOR3x1_ASAP7_75t_R",
    "write_low":   "AND4x1_ASAP7_75t_R",
    "write_mid":   "AND2x2_ASAP7_75t_R",
    "write_act":   "AND3x4_ASAP7_75t_R",
    "address":     "INVx1_ASAP7_75t_R",
    "decode":      "AND2x2_ASAP7_75t_R",
    "clear":       "AND3x1_ASAP7_75t_R",
    "keep_n":      "OR2x4_ASAP7_75t_R",
    "keep":        "INVx4_ASAP7_75t_R",
    "mask":        "OR2x2_ASAP7_75t_R",
    "write_any":   "AO21x1_ASAP7_75t_R",
    "enable":      "OR2x2_ASAP7_75t_R",
}


def fail(message):
    sys.exit(f"eco_counter_patch.py: {message}")


# ---------------------------------------------------------------------------
# Netlist and placement
# ---------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_locations(path):
    locations = {}
    units = 1000
    component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = component.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations, units


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def output(self, name):
        return [net for pin, net in self.pins(name).items() if pin in OUTPUT_PINS]

    def is_buffer(self, name):
        return self.cell(name).startswith(BUFFERS)

    def is_sequential(self, name):
        return self.cell(name).startswith(SEQUENTIAL)

    def root(self, net):
        parity = 0
        while net in self.driver:
            name = self.driver[net]
            if not self.is_buffer(name):
                break
            if self.cell(name).startswith("INV"):
                parity ^= 1
            net = self.pins(name)["A"]
        return net, parity

    def cone(self, net):
        gates = set()
        stack = [net]
        while stack:
            net = stack.pop()
            name = self.driver.get(net)
            if name is None or name in gates or self.is_sequential(name):
                continue
            gates.add(name)
            stack += [n for pin, n in self.pins(name).items() if pin not in OUTPUT_PINS]
        return gates

    def find(self, pattern):
        names = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(names) != 1:
            fail(f"{len(names)} instances match {pattern}")
        return names[0]


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(read_netlist(args.netlist))
    locations, units = read_locations(args.def_path)

    counters = {}
    for index in range(EVENTS):
        for bit in range(WIDTH):
            counters[index, bit] = netlist.find(
                re.escape(f"u_control_regs.counter_q[{index}][{bit}]") + r"\$_DFF_P_")
    cones = {key: netlist.cone(netlist.pins(name)["D"]) for key, name in counters.items()}

    # The control reset is the one gate output that every counter bit reads
    # and that no other such output reads
    common = None
    for gates in cones.values():
        roots = set()
        for gate in gates:
            for pin, net in netlist.pins(gate).items():
                if pin not in OUTPUT_PINS:
                    roots.add(netlist.root(net)[0])
        common = roots if common is None else common & roots
    outputs = [net for net in common if net in netlist.driver and not netlist.is_sequential(netlist.driver[net])]
    upstream = set()
    for net in outputs:
        upstream |= {n for g in netlist.cone(net) for n in netlist.output(g) if n != net}
    reset = [net for net in outputs if net not in upstream]
    if len(reset) != 1:
        fail(f"expected one control reset net, found {reset}")
    reset = reset[0]

    def reset_pins(key):
        found = []
        for gate in cones[key]:
            if netlist.is_buffer(gate):
                continue
            for pin, net in netlist.pins(gate).items():
                if pin in OUTPUT_PINS:
                    continue
                root, parity = netlist.root(net)
                if root == reset:
                    found.append((gate, pin, net, parity))
        return found

    edits = []
    cells = []
    removed = set()

    def new_cell(name, role, connections):
        cells.append((name, CELLS[role], connections))

    # Decoder of the held write address, word addresses 0x40 to 0x48
    def flop_qn(pattern):
        return netlist.pins(netlist.find(pattern))["QN"]

    held_address = flop_qn(re.escape("u_control_regs.address_held_q") + r"\$.*")
    held_data = flop_qn(re.escape("u_control_regs.data_held_q") + r"\$.*")
    response = flop_qn(re.escape("u_control_regs.axil_bvalid_q") + r"\$.*")
    address = [flop_qn(re.escape(f"u_control_regs.write_address_q[{bit}]") + r"\$.*") for bit in range(10)]

    new_cell("eco_write_high", "write_high", {"A": held_address, "B": held_data, "C": address[6], "Y": "eco_write_high"})
    new_cell("eco_write_low", "write_low", {"A": response, "B": address[9], "C": address[8], "D": address[7],
                                            "Y": "eco_write_low"})
    new_cell("eco_write_mid", "write_mid", {"A": address[5], "B": address[4], "Y": "eco_write_mid"})
    new_cell("eco_write_act", "write_act", {"A": "eco_write_high", "B": "eco_write_low", "C": "eco_write_mid",
                                            "Y": "eco_counter_page"})
    for bit in range(4):
        new_cell(f"eco_address_{bit}", "address", {"A": address[bit], "Y": f"eco_address_{bit}"})
    low = {0: (address[1], address[0]), 1: (address[1], "eco_address_0"),
           2: ("eco_address_1", address[0]), 3: ("eco_address_1", "eco_address_0")}
    high = {0: (address[3], address[2]), 1: (address[3], "eco_address_2"), 2: ("eco_address_3", address[2])}
    for value, (a, b) in low.items():
        new_cell(f"eco_low_{value}", "decode", {"A": a, "B": b, "Y": f"eco_low_{value}"})
    for value, (a, b) in high.items():
        new_cell(f"eco_high_{value}", "decode", {"A": a, "B": b, "Y": f"eco_high_{value}"})

    summary = []
    for index in range(EVENTS):
        clear = f"eco_clear_{index}"
        new_cell(clear, "clear", {"A": "eco_counter_page", "B": f"eco_high_{index >> 2}",
                                  "C": f"eco_low_{index & 3}", "Y": clear})

        # Bits 2 to 31: the reset pins take keep, which also falls with the clear
        pins = {0: [], 1: []}
        for bit in range(2, WIDTH):
            key = (index, bit)
            found = reset_pins(key)
            if not found:
                fail(f"counter {index} bit {bit}: no reset pin in its fan-in")
            for gate, pin, net, parity in found:
                outside = [load for out in netlist.output(gate) for load, _ in netlist.loads[out]
                           if load not in cones[key] and load != counters[key]]
                if outside:
                    fail(f"counter {index} bit {bit}: reset gate {gate} also feeds {outside[:3]}")
                pins[parity].append((gate, pin, net))
        if not pins[1]:
            fail(f"counter {index}: no inverted reset pin to take the inverted reset from")
        inverted = collections.Counter(net for _, _, net in pins[1]).most_common(1)[0][0]
        keep_n = f"eco_keep_n_{index}"
        keep = f"eco_keep_{index}"
        new_cell(keep_n, "keep_n", {"A": inverted, "B": clear, "Y": keep_n})
        new_cell(keep, "keep", {"A": keep_n, "Y": keep})
        for parity, net in ((0, keep), (1, keep_n)):
            for gate, pin, _ in pins[parity]:
                edits.append((gate, pin, net))

        # Bits 0 and 1 load the cycle's events: their stored bits reach the
        # adder cells of these two bits as 0 while the clear is set
        low_cone = cones[index, 0] | cones[index, 1]
        counter_gates = set().union(*(cones[index, bit] for bit in range(WIDTH)))
        counter_flops = {counters[index, bit] for bit in range(WIDTH)}
        masked = 0
        for bit in (0, 1):
            masked_before = masked
            stored = netlist.pins(counters[index, bit])["QN"]
            mask = f"eco_mask_{index}_{bit}"
            new_cell(mask, "mask", {"A": stored, "B": clear, "Y": mask})
            for gate, pin in netlist.loads[stored]:
                if gate not in low_cone:
                    continue
                outside = [load for out in netlist.output(gate) for load, _ in netlist.loads[out]
                           if load not in counter_gates and load not in counter_flops]
                if outside:
                    fail(f"counter {index} bit {bit}: adder gate {gate} also feeds {outside[:3]}")
                edits.append((gate, pin, mask))
                masked += 1
            if masked == masked_before:
                fail(f"counter {index} bit {bit}: no adder input found")
        summary.append((index, len(pins[0]), len(pins[1]), masked))

    # The counters' clock gate opens in the cycle in which a clear acts. The
    # term joins at the gate's enable pin, not at count_enable_q's input,
    # which ends a core path with little slack.
    new_cell("eco_write_any", "write_any", {"A1": "eco_counter_page", "A2": address[3], "B": "eco_clear_8",
                                            "Y": "eco_counter_write"})
    gate = netlist.find(re.escape("u_clock_control.u_gate_counter.u_cell"))
    enable_net = netlist.pins(gate)["ENA"]
    new_cell("eco_count_enable", "enable", {"A": enable_net, "B": "eco_counter_write", "Y": "eco_count_enable"})
    edits.append((gate, "ENA", "eco_count_enable"))

    # Buffers of the reset tree that are left without a load
    remaining = collections.Counter()
    for net, loads in netlist.loads.items():
        remaining[net] = len(loads)
    for gate, pin, _ in edits:
        remaining[netlist.pins(gate)[pin]] -= 1
    for name, _, connections in cells:
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                remaining[net] += 1
    stack = [netlist.pins(gate)[pin] for gate, pin, _ in edits]
    while stack:
        net = stack.pop()
        name = netlist.driver.get(net)
        if remaining[net] > 0 or name is None or name in removed or not netlist.is_buffer(name):
            continue
        removed.add(name)
        source = netlist.pins(name)["A"]
        remaining[source] -= 1
        stack.append(source)

    # Each new cell goes to the middle of the cells that it connects
    users = collections.defaultdict(set)
    for name, _, connections in cells:
        for net in connections.values():
            users[net].add(name)
    for gate, pin, net in edits:
        users[net].add(gate)
    for net in list(users):
        if net in netlist.driver:
            users[net].add(netlist.driver[net])

    placed = {}
    for _ in range(3):
        for name, _, connections in cells:
            points = []
            for net in connections.values():
                for user in users[net]:
                    if user == name:
                        continue
                    if user in placed:
                        points.append(placed[user])
                    elif user in locations:
                        points.append(locations[user])
            if not points:
                fail(f"{name} connects to nothing placed")
            placed[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    # New nets take a suffix, since netlists keep cells and nets in one name space
    def net_name(net):
        return net + "_net" if net.startswith("eco_") else net

    with open(args.out, "w") as out:
        out.write("# generated by scripts/eco_counter_patch.py from the release 1.0 netlist\n")
        out.write(f"reset {reset}\n")
        for name, master, connections in cells:
            x, y = placed[name]
            out.write(f"cell {name} {master} {x} {y}\n")
        for name, _, connections in cells:
            for pin, net in sorted(connections.items()):
                out.write(f"pin {name} {pin} {net_name(net)}\n")
        for gate, pin, net in edits:
            out.write(f"pin {gate} {pin} {net_name(net)}\n")
        for name in sorted(removed):
            out.write(f"remove {name}\n")
        for name in (n for n, _, _ in cells):
            x, y = placed[name]
            dx, dy = int(WINDOW_X * units), int(WINDOW_Y * units)
            out.write(f"window {x - dx} {y - dy} {x + dx} {y + dy}\n")

    with open(args.report, "w") as report:
        report.write("Counter clear patch on the release 1.0 netlist\n\n")
        report.write(f"Control reset net:       {reset}\n")
        report.write(f"Cells added:             {len(cells)}\n")
        report.write(f"Cells removed:           {len(removed)}\n")
        report.write(f"Pins moved to new nets:  {len(edits)}\n\n")
        report.write("Counter  keep pins  keep_n pins  masked adder pins\n")
        for index, keep_pins, keep_n_pins, masked in summary:
            report.write(f"{index:7d}  {keep_pins:9d}  {keep_n_pins:11d}  {masked:17d}\n")
        report.write("\nRemoved:\n")
        for name in sorted(removed):
            report.write(f"  {name} {netlist.cell(name)}\n")
    print(open(args.report).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
