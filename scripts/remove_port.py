#!/usr/bin/env python3
# ===========================================================================
# remove_port.py -- turn output ports of a netlist into wires
# ===========================================================================

import re
import sys


def remove_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_port.py: no module {top}")
    body_end = text.index("endmodule", header.end())
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"remove_port.py: {top} has no port {name}")
    kept = [port for port in ports if port not in names]
    head = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):header.end()]
    body = text[header.end():body_end]
    for name in names:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)(\\?" + re.escape(name) + r")\s*;", re.M)
        body, count = pattern.subn(r"\1wire\2\3;", body)
        if count != 1:
            sys.exit(f"remove_port.py: found {count} declarations of output {name}")
    return head + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_port.py TOP IN.v OUT.v PORT..")
    top, source, target, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, top, names))


if __name__ == "__main__":
    main()
