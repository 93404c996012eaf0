#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import tomllib
from pathlib import Path

from power_breakdown import clock_domains, hold_classes

HOLD_CELL = re.compile(r"^HB\d")
CLASSES = ["scan input", "other flop D", "crossing", "SRAM input", "output port"]


def fail(message):
    print(f"FAIL hold cells: {message}")
    sys.exit(1)


# LIBERTY
# Pin directions by cell, so that drivers and loads can be told apart.
def read_directions(paths):
    directions = {}
    token = re.compile(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)|\b(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)"
                       r"|\bdirection\s*:\s*\"?(\w+)\"?")
    for path in paths:
        cell = None
        pin = None
        for match in token.finditer(Path(path).read_text()):
            if match.group(1):
                cell = match.group(1)
                directions[cell] = {}
                pin = None
            elif match.group(2):
                pin = re.sub(r"\[\d+\]$", "", match.group(3))
            elif cell and pin and pin not in directions[cell]:
                directions[cell][pin] = match.group(4)
    if not directions:
        fail("no cell in the Liberty files")
    return directions


# NETLIST
# The same connectivity as the layout sessions of the power breakdown give:
# drivers and loads of every net as instance:pin, ports as @port.
class Netlist:
    def __init__(self, path, directions):
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.cells = {}
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if not body:
            fail(f"no module in {path}")

        ports = {}
        aliases = []
        for statement in self.statements(body.group(1)):
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                match = re.fullmatch(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", statement, re.S)
                if not match:
                    fail(f"cannot read the declaration '{statement[:80]}'")
                for name in match.group(5).split(","):
                    if match.group(2):
                        low, high = sorted((int(match.group(3)), int(match.group(4))))
                        for bit in range(low, high + 1):
                            ports[f"{self.net(name)}[{bit}]"] = match.group(1)
                    else:
                        ports[self.net(name)] = match.group(1)
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                aliases.append((self.net(left), self.net(right)))
            else:
                self.instance(statement, directions)

        # Ports and assigns join the nets that the cells see.
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port].append(f"@{port}")
            else:
                self.loads[port].append(f"@{port}")
        for left, right in aliases:
            if ports.get(left) != "output":
                fail(f"assign to {left}, which is no output port")
            self.loads[left].remove(f"@{left}")
            if not re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", right):
                self.loads[right].append(f"@{left}")

    @staticmethod
    def statements(text):
        for statement in text.split(";"):
            statement = statement.strip()
            if statement:
                yield statement

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:]
        return text.strip()

    def instance(self, statement, directions):
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"cannot read the statement '{statement[:80]}'")
        master, name, pins = match.groups()
        name = self.net(name)
        self.cells[name] = master
        connections = re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", pins, re.S)
        if len(connections) != len(re.findall(r"(?:^|,)\s*\.\w+\s*\(", pins)):
            fail(f"cannot read the pins of {name}")
        if connections and master not in directions:
            fail(f"{name} is a {master}, which no Liberty file describes")
        for pin, net in connections:
            if not net:
                continue
            if net.startswith("{"):
                members = [self.net(member) for member in net[1:-1].split(",")]
                bits = [(f"{pin}[{len(members) - 1 - index}]", member) for index, member in enumerate(members)]
            else:
                bits = [(pin, self.net(net))]
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} ({name})")
            for bit, net in bits:
                if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                    continue
                if direction == "output":
                    self.drivers[net].append(f"{name}:{bit}")
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append(f"{name}:{bit}")
                    self.inputs[name].append((bit, net))


def crossing_sources(path):
    crossing = tomllib.loads(Path(path).read_text()).get("crossing", [])
    sources = {source for entry in crossing for source in entry.get("from", [])}
    if not sources:
        fail(f"no crossing in {path}")
    return sources


def classify(arguments):
    for path in [arguments.netlist, arguments.crossings] + arguments.liberty:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    netlist = Netlist(arguments.netlist, read_directions(arguments.liberty))
    domains = clock_domains(netlist, netlist.cells)
    classes, members = hold_classes(netlist, netlist.cells, domains, crossing_sources(arguments.crossings))
    total = sum(classes.values())

    print(f"Hold cells of {arguments.netlist} by the endpoint they feed")
    print()
    print(f"{'class':16} {'cells':>6}")
    for label in CLASSES + sorted(set(classes) - set(CLASSES)):
        print(f"{label:16} {classes.get(label, 0):6d}")
    print(f"{'total':16} {total:6d}")
    print()
    sizes = collections.Counter(cell for cell in netlist.cells.values() if HOLD_CELL.match(cell))
    print("masters: " + ", ".join(f"{cell} {count}" for cell, count in sorted(sizes.items())))

    problems = []
    if total == 0:
        problems.append("the netlist holds no hold cell, so it does not come from hold repair")
    unclassed = set(classes) - set(CLASSES)
    for label in sorted(unclassed):
        problems.append(f"{classes[label]} hold cells feed no register, SRAM or port ({label}), such as {members[label][0]}")
    if total > arguments.limit:
        problems.append(f"{total} hold cells, above the limit of {arguments.limit}")
    for problem in problems:
        print(f"FAIL hold cells: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS hold cells: {total} of at most {arguments.limit}, every one classed")


# BAD CASES
# extra: hold cells are put in front of scan inputs until the total is one
# above the limit.
# loose: one hold cell hangs on a flop output and drives nothing.
def damage(arguments):
    text = Path(arguments.netlist).read_text()
    existing = len(re.findall(r"^\s*HB\d\w*\s", text, re.M))
    cells = []
    if arguments.kind == "extra":
        count = max(1, arguments.limit + 1 - existing)
        pattern = re.compile(r"\.SI\(([^()]*?)\)")
        added = 0

        def insert(match):
            nonlocal added
            if added == count:
                return match.group(0)
            added += 1
            cells.append(f" HB1xp67_ASAP7_75t_R hold_extra_{added} (.A({match.group(1)}),\n"
                         f"    .Y(hold_extra_net_{added}));")
            return f".SI(hold_extra_net_{added})"

        text = pattern.sub(insert, text)
        if added < count:
            fail(f"only {added} scan inputs for {count} extra hold cells")
        wires = [f" wire hold_extra_net_{index};" for index in range(1, count + 1)]
    else:
        match = re.search(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\([^;]*?\.QN\(([^()]*?)\)", text, re.M | re.S)
        if not match:
            fail("no scan flop output to hang a hold cell on")
        cells.append(f" HB1xp67_ASAP7_75t_R hold_loose (.A({match.group(2)}),\n    .Y(hold_loose_net));")
        wires = [" wire hold_loose_net;"]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(wires + cells) + "\n" + text[end:]
    Path(arguments.output).write_text(text)
    print(f"{arguments.kind}: {len(cells)} hold cells added to {existing}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("check")
    command.add_argument("netlist")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--crossings", required=True)
    command.add_argument("--limit", type=int, required=True)
    command.set_defaults(run=classify)
    command = commands.add_parser("damage")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--kind", choices=["extra", "loose"], required=True)
    command.add_argument("--limit", type=int, required=True)
    command.set_defaults(run=damage)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    arguments.run(arguments)


if __name__ == "__main__":
    main()
