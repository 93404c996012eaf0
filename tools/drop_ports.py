#!/usr/bin/env python3
"""Turn output ports of a flat structural netlist into plain wires."""

import re
import sys


def drop_ports(text, names):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit("drop_ports: not a port: " + " ".join(missing))
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"wire\1" + name + ";", text, count=1)
        if count != 1:
            sys.exit("drop_ports: no output declaration of " + name)
    return text


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN.v OUT.v PORT...")
    with open(sys.argv[1]) as source:
        netlist = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(drop_ports(netlist, sys.argv[3:]))
