#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"new_logic: no module in {path}")
    ports = set()
    instances = {}
    for statement in body.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            declared = re.sub(r"\[[^\]]*\]", "", words[1])
            ports.update(net_name(name) for name in declared.split(","))
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            sys.exit(f"new_logic: {path} has an assign, which this script does not follow")
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"new_logic: cannot read the statement '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            if net:
                connections[pin] = net_name(net)
        instances[net_name(name)] = (master, connections)
    return ports, instances


def is_port_bit(net, ports):
    return re.sub(r"\[\d+\]$", "", net) in ports


# CONES
# Every register and clock gate that the base lacks, with the combinational
# cells that feed it, back to registers that both netlists share, ports and
# tie cells. A boundary net is named by the old register and pin that drive
# it, because combinational names differ between the netlist and the layout.
def new_logic(patched_path, base_path):
    ports, instances = read_netlist(patched_path)
    _, base = read_netlist(base_path)

    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)

    roots = [name for name, (master, _) in instances.items()
             if (FLOP.match(master) or CLOCK_GATE.match(master)) and name not in base]
    if not roots:
        sys.exit("new_logic: the patched netlist has no register or clock gate that the base lacks")
    for name, (master, _) in base.items():
        if FLOP.match(master) and name not in instances:
            sys.exit(f"new_logic: register {name} of the base is missing from the patched netlist")

    cells = set(roots)
    boundary = {}
    pending = [net for name in roots for pin, net in instances[name][1].items() if pin not in OUTPUTS]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'[bh][01]+", net):
            sys.exit(f"new_logic: constant {net} on a new cell, which the ECO does not tie")
        if net in drivers:
            name, pin = drivers[net]
            master = instances[name][0]
            if name in cells:
                continue
            if FLOP.match(master) or CLOCK_GATE.match(master):
                if name not in base:
                    continue
                boundary[net] = ("register", name, pin)
                continue
            cells.add(name)
            if not TIE.match(master):
                pending.extend(n for p, n in instances[name][1].items() if p not in OUTPUTS)
            continue
        if is_port_bit(net, ports):
            boundary[net] = ("port", net, "")
            continue
        sys.exit(f"new_logic: net {net} has no driver")
    return instances, sorted(cells), boundary, groups(instances, drivers, cells, roots)


# A cell belongs to the unit of the new registers whose cones hold it, and
# to the CRC unit where the register file's new selects share it.
def groups(instances, drivers, cells, roots):
    group = {}
    for unit in ("regs", "crc"):
        for root in roots:
            if (root.startswith("u_regs.")) != (unit == "regs"):
                continue
            pending = [root]
            while pending:
                name = pending.pop()
                if group.get(name) == unit:
                    continue
                group[name] = unit
                for pin, net in instances[name][1].items():
                    if pin in OUTPUTS or net not in drivers:
                        continue
                    source = drivers[net][0]
                    if source in cells and source not in roots:
                        pending.append(source)
    return group


# TCL
def tcl_word(text):
    return "{" + text + "}"


def write_tcl(instances, cells, boundary, group, out):
    internal = set()
    for name in cells:
        for pin, net in instances[name][1].items():
            if net not in boundary:
                internal.add(net)
    with open(out, "w") as tcl:
        tcl.write("# Generated by eco/new_logic.py from the patched netlist. Do not edit.\n")
        tcl.write("set eco_cells {\n")
        for name in cells:
            tcl.write(f"    {tcl_word(name)} {instances[name][0]}\n")
        tcl.write("}\n")
        tcl.write("set eco_groups {\n")
        for name in cells:
            tcl.write(f"    {tcl_word(name)} {group[name]}\n")
        tcl.write("}\n")
        tcl.write("set eco_boundary {\n")
        for net in sorted(boundary):
            kind, source, pin = boundary[net]
            tcl.write(f"    {tcl_word(net)} {kind} {tcl_word(source)} {tcl_word(pin)}\n")
        tcl.write("}\n")
        tcl.write("set eco_pins {\n")
        for name in cells:
            for pin, net in sorted(instances[name][1].items()):
                tcl.write(f"    {tcl_word(name)} {pin} {tcl_word(net)}\n")
        tcl.write("}\n")
    return len(internal)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("base")
    parser.add_argument("out")
    args = parser.parse_args()
    instances, cells, boundary, group = new_logic(args.patched, args.base)
    internal = write_tcl(instances, cells, boundary, group, args.out)
    flops = sum(1 for name in cells if FLOP.match(instances[name][0]))
    gates = sum(1 for name in cells if CLOCK_GATE.match(instances[name][0]))
    print(f"new_logic: {len(cells)} cells ({flops} flops, {gates} clock gates), "
          f"{internal} new nets, {len(boundary)} boundary nets, "
          f"{sum(1 for name in cells if group[name] == 'regs')} cells in the register file")
    for net in sorted(boundary):
        print(f"new_logic: boundary {net} from {' '.join(boundary[net])}")


if __name__ == "__main__":
    main()
