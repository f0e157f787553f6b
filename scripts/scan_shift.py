#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py -- shift simulation of every scan chain
# ===========================================================================

import argparse
import os
import re
import sys

from gate_sim import CannotRun, cell_models, macro_models, netlist_copy, require, run, ROOT

CHAINS = 16


def read_chains(path):
    require(path)
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5:
                bit, length, parity = int(words[1]), int(words[3]), int(words[4])
                if bit in chains or parity not in (0, 1):
                    raise CannotRun("%s:%d: chain line not understood" % (path, number))
                current = chains[bit] = {"clock": words[2], "length": length, "parity": parity, "flops": []}
            elif current is not None and len(words) == 3 and words[0].isdigit() and words[1] in ("0", "1"):
                if int(words[0]) != len(current["flops"]):
                    raise CannotRun("%s:%d: position out of order" % (path, number))
                current["flops"].append((int(words[1]), words[2].replace("\\", "")))
            else:
                raise CannotRun("%s:%d: line not understood" % (path, number))
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun("%s holds chains %s, not 0 to %d" % (path, sorted(chains), CHAINS - 1))
    for bit, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CannotRun("chain %d lists %d flops for length %d" % (bit, len(chain["flops"]), chain["length"]))
    return chains


def scan_flops(netlist):
    flops = set()
    instance = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                flops.add(match.group(2).lstrip("\\"))
    return flops


def write_chains(chains, path):
    flops = [(bit, position, parity, name)
             for bit in range(CHAINS)
             for position, (parity, name) in enumerate(chains[bit]["flops"])]

    def values(items):
        return ", ".join(str(item) for item in items)

    with open(path, "w") as handle:
        handle.write("package scan_chains_pkg;\n")
        handle.write("  localparam int CHAINS = %d;\n" % CHAINS)
        handle.write("  localparam int FLOPS = %d;\n" % len(flops))
        handle.write("  localparam int MAX_LENGTH = %d;\n" % max(chain["length"] for chain in chains.values()))
        handle.write("  localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % values(chains[bit]["length"] for bit in range(CHAINS)))
        handle.write("  localparam bit CHAIN_PARITY [CHAINS] = '{%s};\n" % values(chains[bit]["parity"] for bit in range(CHAINS)))
        handle.write("  localparam int FLOP_CHAIN [FLOPS] = '{%s};\n" % values(flop[0] for flop in flops))
        handle.write("  localparam int FLOP_POSITION [FLOPS] = '{%s};\n" % values(flop[1] for flop in flops))
        handle.write("  localparam bit FLOP_PARITY [FLOPS] = '{%s};\n" % values(flop[2] for flop in flops))
        handle.write("endpackage\n\n")
        handle.write("module scan_probes (output wire [%d:0] qn);\n" % (len(flops) - 1))
        for index, flop in enumerate(flops):
            handle.write("  assign qn[%d] = scan_shift_tb.dut.\\%s .QN;\n" % (index, flop[3]))
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    label = os.path.basename(options.netlist)

    chains = read_chains(options.chains)
    netlist, _ = netlist_copy(options.netlist, options.out)

    # Scan flops of the netlist against the record
    misses = []
    in_netlist = scan_flops(netlist)
    recorded = {name for chain in chains.values() for _, name in chain["flops"]}
    missing = sorted(recorded - in_netlist)
    outside = sorted(in_netlist - recorded)
    if missing:
        misses.append("%d recorded flops are not scan flops of the netlist, such as %s" % (len(missing), missing[0]))
    if outside:
        misses.append("%d scan flops are in no chain, such as %s" % (len(outside), outside[0]))
    if missing:
        for text in misses:
            print("MISS  " + text)
        print("scan shift (%s): not simulated, the chain record does not match the netlist" % label)
        return 1

    generated = os.path.join(options.out, "scan_chains.sv")
    write_chains(chains, generated)
    files = cell_models(options.out) + macro_models() + [netlist, generated, os.path.join(ROOT, "scripts", "scan_shift_tb.sv")]
    status, lines = run(options.simulator, "scan_shift_tb", files, [], os.path.join(options.out, "scan_shift.log"),
                        options.timeout)

    # Result lines of the testbench
    names = {(bit, position): name for bit, chain in chains.items() for position, (_, name) in enumerate(chain["flops"])}
    summary = None
    results = 0
    for line in lines:
        words = line.split()
        if line.startswith("CHAIN "):
            results += 1
            if not line.endswith(": shifts"):
                misses.append(line)
        elif line.startswith("FLOP "):
            print("      %s (%s)" % (line, names.get((int(words[1]), int(words[2])), "?")))
        elif line.startswith("SCAN "):
            summary = line
    if status != 0 or summary is None or results != CHAINS:
        raise CannotRun("the simulation ended without its result (exit %d, %s)" % (status, os.path.join(options.out, "scan_shift.log")))

    for text in misses:
        print("MISS  " + text)
    flops = sum(chain["length"] for chain in chains.values())
    print("scan shift (%s): %s, %d flops" % (label, summary[5:], flops))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError) as error:
        print("FAIL  the scan shift check could not run: %s" % error)
        sys.exit(2)
