#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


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
    body = re.search(r"\bmodule\s+(\S+)\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"scan_shift: no module in {path}")
    instances = {}
    aliases = {}
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire", "inout"):
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"scan_shift: cannot read the statement '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            if net:
                connections[pin] = net_name(net)
        instances[net_name(name)] = (master, connections)
    return instances, aliases


def build_drivers(instances, aliases):
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUTS and not net.startswith("{"):
                drivers[net] = (name, pin)
    return drivers


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# CLOCK ROOT
def clock_root(instances, aliases, drivers, net):
    for _ in range(64):
        net = resolve(net, aliases)
        if net not in drivers:
            return net
        name, _pin = drivers[net]
        master, connections = instances[name]
        if CLOCK_GATE.match(master):
            net = connections.get("CLK", "")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = connections.get("A", "")
        else:
            return f"{name} ({master})"
    return "a loop"


# CHAINS
# Walk back from scan_out through the scan input of every flop, counting
# flops and inverting cells, until scan_in of the same chain is reached.
def trace_chain(instances, aliases, drivers, index):
    target = f"scan_in[{index}]"
    net = resolve(f"scan_out[{index}]", aliases)
    flops = []
    inversions = 0
    seen = set()
    while net != target:
        if net in seen:
            return None, f"chain {index} loops at net {net}"
        seen.add(net)
        if net not in drivers:
            return None, f"chain {index} stops at net {net} after {len(flops)} flops, which no cell drives"
        name, pin = drivers[net]
        master, connections = instances[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = connections.get("SI", "")
        elif BUFFER.match(master):
            net = connections.get("A", "")
        elif INVERTER.match(master):
            inversions += 1
            net = connections.get("A", "")
        else:
            return None, f"chain {index} meets {name} ({master}) after {len(flops)} flops"
        net = resolve(net, aliases)
    flops.reverse()
    return (flops, inversions % 2), None


def trace(args):
    instances, aliases = read_netlist(args.netlist)
    drivers = build_drivers(instances, aliases)
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    plain_flops = [name for name, (master, _) in instances.items() if re.match(r"^(DFF|SDFL)", master)]

    problems = []
    rows = []
    stitched = set()
    for index in range(CHAINS):
        result, problem = trace_chain(instances, aliases, drivers, index)
        if problem:
            problems.append(problem)
            continue
        flops, inverted = result
        roots = {clock_root(instances, aliases, drivers, instances[flop][1].get("CLK", "")) for flop in flops}
        expected = "pclk" if index == 0 else "clk"
        if roots != {expected}:
            problems.append(f"chain {index} is clocked from {', '.join(sorted(roots))}, expected {expected}")
        doubled = stitched & set(flops)
        if doubled:
            problems.append(f"chain {index} shares {len(doubled)} flops with another chain")
        stitched |= set(flops)
        rows.append((index, len(flops), inverted, 0 if expected == "pclk" else 1, flops[0], flops[-1]))

    loose = scan_flops - stitched
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, such as {sorted(loose)[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input, such as {plain_flops[0]}")

    with open(args.table, "w") as table:
        for row in rows:
            table.write(f"{row[0]} {row[1]} {row[2]} {row[3]}\n")
    print(f"{'chain':>5} {'clock':>5} {'length':>6} {'inverted':>8}  first and last flop")
    for index, length, inverted, domain, first, last in rows:
        print(f"{index:>5} {('pclk', 'clk')[domain]:>5} {length:>6} {('no', 'yes')[inverted]:>8}  {first} ... {last}")
    print(f"{len(stitched)} of {len(scan_flops)} scan flops on {len(rows)} chains")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)


# BAD CASES
# A copy of the netlist with one fault, for showing that the check fails.
# link: the scan input of a flop in mid-chain is tied low, so the chain is cut.
# enable: one flop's scan enable is tied low, so it captures its data input
# in shift and the chain still traces.
# With --match the first chain that holds a flop of that name is damaged
# instead, at the middle one of its flops of that name.
def damage(args):
    instances, aliases = read_netlist(args.netlist)
    drivers = build_drivers(instances, aliases)
    for chain in range(CHAINS) if args.match else [args.chain]:
        result, problem = trace_chain(instances, aliases, drivers, chain)
        if problem:
            sys.exit(f"scan_shift: {problem}")
        flops, _ = result
        position = len(flops) // 2
        if not args.match:
            break
        hits = [index for index, flop in enumerate(flops) if args.match in flop]
        if hits:
            position = hits[len(hits) // 2]
            break
    else:
        sys.exit(f"scan_shift: no chain holds a flop with {args.match} in its name")
    args.chain = chain
    victim = flops[position]
    pin = "SI" if args.kind == "link" else "SE"
    with open(args.netlist) as source:
        text = source.read()
    pattern = re.compile(r"(\s" + re.escape("\\" + victim if not re.fullmatch(r"\w+", victim) else victim)
                         + r"\s*\((?:[^;]*?))\." + pin + r"\s*\(\s*[^()]*?\s*\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "." + pin + "(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"scan_shift: pin {pin} of {victim} not found")
    with open(args.output, "w") as target:
        target.write(text)
    print(f"{args.kind}: {pin} of {victim} tied low, flop {position + 1} of {len(flops)} on chain {args.chain}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace")
    command.add_argument("netlist")
    command.add_argument("table")
    command.set_defaults(run=trace)
    command = commands.add_parser("damage")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--kind", choices=["link", "enable"], default="link")
    command.add_argument("--chain", type=int, default=5)
    command.add_argument("--match", help="text in the name of the flop to damage")
    command.set_defaults(run=damage)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
