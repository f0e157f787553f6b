#!/usr/bin/env python3
# ===========================================================================
# sram_idle.py -- no SRAM enabled or clocked in the idle window
# ===========================================================================

import argparse
import os
import re
import sys

ENABLES = {"fakeram_256x64": ["ce_in"], "fakeregfile_64x64": ["ren_in", "wen_in"]}
CLOCKS = {"fakeram_256x64": ["clk"], "fakeregfile_64x64": ["rclk", "wclk"]}
SCOPE = ["activity_window", "bench", "dut"]


class CannotRun(Exception):
    pass


def read_saif(path):
    """Pin records of every instance, by its path without escapes."""
    with open(path) as handle:
        tokens = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", handle.read())
    records = {}
    stack = []
    path_names = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            stack.append(keyword)
            if keyword == "INSTANCE":
                path_names.append(tokens[position + 2].replace("\\", ""))
                position += 3
                continue
            if len(stack) >= 2 and stack[-2] == "NET":
                values = dict(re.findall(r"\(\s*(T0|T1|TX|TC|IG)\s+(\d+)\s*\)", " ".join(tokens[position + 2:position + 22])))
                records[("/".join(path_names), keyword.replace("\\", ""))] = {key: int(value) for key, value in values.items()}
            position += 2
            continue
        if token == ")":
            if not stack:
                raise CannotRun("%s has an unbalanced parenthesis" % path)
            if stack.pop() == "INSTANCE":
                path_names.pop()
        position += 1
    if stack:
        raise CannotRun("%s ends inside a record" % path)
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True)
    options = parser.parse_args()

    macros = []
    with open(options.netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(%s)\s+(\S+)" % "|".join(ENABLES), line)
            if match:
                macros.append((match.group(1), match.group(2).lstrip("\\")))
    if not macros:
        raise CannotRun("no SRAM macros in %s" % options.netlist)
    records = read_saif(options.saif)
    duration = re.search(r"\(DURATION\s+(\d+)\)", open(options.saif).read(4096))
    if not duration or int(duration.group(1)) == 0:
        raise CannotRun("%s has no window" % options.saif)

    # An enable may never be high or unknown, a clock pin never move
    misses = []
    for master, name in sorted(macros, key=lambda macro: macro[1]):
        scope = "/".join(SCOPE + [name])
        for pin in ENABLES[master] + CLOCKS[master]:
            record = records.get((scope, pin))
            if record is None or not {"T1", "TX", "TC"} <= set(record):
                raise CannotRun("no activity of %s/%s in %s" % (name, pin, options.saif))
            if pin in ENABLES[master] and (record["T1"] or record["TX"]):
                misses.append("%s/%s is high for %d ps and unknown for %d ps" % (name, pin, record["T1"], record["TX"]))
            if pin in CLOCKS[master] and (record["TC"] or record["TX"]):
                misses.append("%s/%s toggles %d times" % (name, pin, record["TC"]))
    for text in misses:
        print("MISS  " + text)
    print("SRAMs in the idle window (%s, %.0f ns): %d of %d macros never enabled or clocked"
          % (os.path.basename(options.netlist), int(duration.group(1)) / 1000.0,
             len(macros) - len({text.split("/")[0] for text in misses}), len(macros)))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print("FAIL  the SRAM idle check could not run: %s" % error)
        sys.exit(2)
