#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(DFF|SDF)")
SPARE = "spare_*_dff*"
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
        elif FLOP.match(master):
            return None, f"chain {index} holds {name} ({master}), which is no scan flop, after {len(flops)} flops"
        else:
            return None, f"chain {index} meets {name} ({master}) after {len(flops)} flops"
        net = resolve(net, aliases)
    flops.reverse()
    return (flops, inversions % 2), None


# Nets read by a cell input or an output port.
def loaded_nets(instances, aliases):
    loaded = {resolve(net, aliases) for net in aliases.values()}
    for master, connections in instances.values():
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                loaded.add(resolve(net, aliases))
    return loaded


def trace(args):
    instances, aliases = read_netlist(args.netlist)
    drivers = build_drivers(instances, aliases)
    spares = {name for name, (master, _) in instances.items() if FLOP.match(master) and fnmatch.fnmatchcase(name, SPARE)}
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)} - spares
    plain_flops = sorted(name for name, (master, _) in instances.items()
                         if FLOP.match(master) and not SCAN_FLOP.match(master) and name not in spares)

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
        joined = spares & set(flops)
        if joined:
            problems.append(f"chain {index} holds {len(joined)} spare flops, such as {sorted(joined)[0]}")
        stitched |= set(flops)
        rows.append((index, len(flops), inverted, 0 if expected == "pclk" else 1, flops[0], flops[-1]))

    loose = scan_flops - stitched
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, such as {sorted(loose)[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input, such as {plain_flops[0]}")

    # A spare flop whose output is read has become a functional flop, and
    # every functional flop belongs on a chain.
    loaded = loaded_nets(instances, aliases)
    working = sorted(name for name in spares - stitched
                     if resolve(instances[name][1].get("QN", ""), aliases) in loaded)
    if working:
        problems.append(f"{len(working)} spare flops drive logic off the chains, such as {working[0]}")

    with open(args.table, "w") as table:
        for row in rows:
            table.write(f"{row[0]} {row[1]} {row[2]} {row[3]}\n")
    print(f"{'chain':>5} {'clock':>5} {'length':>6} {'inverted':>8}  first and last flop")
    for index, length, inverted, domain, first, last in rows:
        print(f"{index:>5} {('pclk', 'clk')[domain]:>5} {length:>6} {('no', 'yes')[inverted]:>8}  {first} ... {last}")
    print(f"{len(stitched - spares)} of {len(scan_flops)} scan flops on {len(rows)} chains, "
          f"{len(spares & stitched)} of {len(spares)} spare flops on a chain, {len(working)} driving logic")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)


# BAD CASES
# A copy of the netlist with one fault, for showing that the check fails.
# link: the scan input of a flop in mid-chain is tied low, so the chain is cut.
# enable: one flop's scan enable is tied low, so it captures its data input
# in shift and the chain still traces.
# spare: a plain flop named as a spare joins the chain before that flop.
# loose: the chain goes round that flop, whose scan input is tied low, so the
# chain still shifts and the flop is on no chain.
# With --match the first chain that holds a flop of that name is damaged
# instead, at the middle one of its flops of that name.
def pin_pattern(instance, pin):
    name = instance if re.fullmatch(r"\w+", instance) else "\\" + instance
    return re.compile(r"(\s" + re.escape(name) + r"\s*\((?:[^;]*?)\." + pin + r"\s*\()\s*([^()]*?)\s*(\))", re.S)


def pin_net(text, instance, pin):
    match = pin_pattern(instance, pin).search(text)
    if not match:
        sys.exit(f"scan_shift: pin {pin} of {instance} not found")
    return match.group(2)


# Escaped names end at a space, so every net written back is followed by one.
def set_pin(text, instance, pin, net):
    text, count = pin_pattern(instance, pin).subn(lambda match: match.group(1) + net + " " + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"scan_shift: pin {pin} of {instance} not found")
    return text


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
    with open(args.netlist) as source:
        text = source.read()

    if args.kind in ("link", "enable"):
        pin = "SI" if args.kind == "link" else "SE"
        text = set_pin(text, victim, pin, "1'b0")
        change = f"{pin} of {victim} tied low"
    elif args.kind == "spare":
        spare = "spare_damage_dff0"
        previous = pin_net(text, victim, "SI")
        clock = pin_net(text, victim, "CLK")
        text = set_pin(text, victim, "SI", "spare_damage_q")
        end = text.rindex("endmodule")
        text = (text[:end] + " wire spare_damage_q;\n"
                + f" DFFHQNx1_ASAP7_75t_R {spare} (.CLK({clock} ),\n    .D({previous} ),\n    .QN(spare_damage_q));\n"
                + text[end:])
        change = f"{spare} put before {victim}"
    else:
        if position + 1 == len(flops):
            sys.exit(f"scan_shift: {victim} ends chain {chain}, so no chain can go round it")
        following = flops[position + 1]
        text = set_pin(text, following, "SI", pin_net(text, victim, "SI"))
        text = set_pin(text, victim, "SI", "1'b0")
        change = f"{victim} taken off, SI of {victim} tied low"
    with open(args.output, "w") as target:
        target.write(text)
    print(f"{args.kind}: {change}, flop {position + 1} of {len(flops)} on chain {args.chain}")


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
    command.add_argument("--kind", choices=["link", "enable", "spare", "loose"], default="link")
    command.add_argument("--chain", type=int, default=5)
    command.add_argument("--match", help="text in the name of the flop to damage")
    command.set_defaults(run=damage)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
