#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.005  # of the session's standard-cell total

UNITS = ["u_raster_ctrl", "u_regs", "u_apb_bridge", "u_row_store", "u_window_gen", "u_bicubic"]
MAC_ROWS = [
    ("mac operand registers", r"\.u_lane\.(weight_reg|activation_reg)\["),
    ("mac multiplier pipeline", r"\.u_lane\.(pair_sum|pair_carry)\["),
    ("mac accumulator and split copy", r"\.u_lane\.(accumulator\[|g_split\.)"),
    ("mac lane control", r"\.u_lane\.(active|restart)\$"),
    ("mac output shift", r"^u_mac_array\.g_output\["),
    ("mac rest", r""),
]
LATER_UNITS = ["u_requant", "u_feature_store", "u_weight_store", "u_output_store", "u_reset_sync"]
ROWS = (UNITS + [row for row, _ in MAC_ROWS] + LATER_UNITS
        + ["root clock gates", "clock tree", "hold cells", "output ports", "no load"])
KINDS = ["clock tree", "flop clock", "flop data", "combinational", "hold", "leakage"]
WINDOWS = ["signoff", "full", "idle", "idle_lost", "bicubic", "bicubic_load"]

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
ENABLE = re.compile(r"\$_(S?DFFE|SDFFCE|DFFSRE)_")
CLOCK_PINS = {"CLK", "clk"}


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def read_tsv(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as lines:
        next(lines)
        return [line.rstrip("\n").split("\t") for line in lines]


def row_of(name, cell):
    """Row of a register, SRAM, gate or clock cell by its own name, else None."""
    if cell.startswith("HB"):
        return "hold cells"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if cell.startswith("ICG"):
        return "root clock gates"
    unit = name.split(".")[0]
    if unit == "u_mac_array":
        for row, pattern in MAC_ROWS:
            if re.search(pattern, name):
                return row
    if unit in ROWS:
        return unit
    if unit == name:
        return None
    fail(f"instance {name} is in no known unit")


class Netlist:
    def __init__(self, path):
        self.outputs = collections.defaultdict(list)  # instance -> nets it drives
        self.inputs = collections.defaultdict(list)   # instance -> (pin, net)
        self.loads = {}
        self.drivers = {}
        if not path.is_file():
            fail(f"{path} is missing")
        for line in path.open():
            net, drivers, loads = line.rstrip("\n").split("\t")
            self.drivers[net] = drivers.split()
            self.loads[net] = [pin for pin in loads.split()]
            for pin in self.drivers[net]:
                if not pin.startswith("@"):
                    self.outputs[pin.rsplit(":", 1)[0]].append(net)
            for pin in self.loads[net]:
                if not pin.startswith("@"):
                    instance, name = pin.rsplit(":", 1)
                    self.inputs[instance].append((name, net))


def attribute(netlist, cells):
    """Row of every combinational cell: the row of most of the registers,
    SRAM pins, gate pins and output ports it reaches forward. A clock pin
    reached counts for the clock tree."""
    names = set(netlist.outputs) | set(netlist.inputs) | set(cells)
    fixed = {name: row_of(name, cells.get(name, "")) for name in names}
    traced = {name for name, row in fixed.items() if row in (None, "hold cells")}
    reach = {}

    def loads(instance):
        for net in netlist.outputs[instance]:
            for pin in netlist.loads[net]:
                if pin.startswith("@"):
                    yield "output ports", pin, None
                    continue
                load, name = pin.rsplit(":", 1)
                if name in CLOCK_PINS or fixed[load] == "clock tree":
                    yield "clock tree", load, None
                elif load in traced:
                    yield None, load, load
                else:
                    yield fixed[load], load, None

    # Depth-first, children before parents. A cell still open when it is
    # met again closes a combinational loop.
    opened = set()
    for start in traced:
        stack = [start]
        while stack:
            instance = stack[-1]
            if instance in reach:
                stack.pop()
                continue
            if instance not in opened:
                opened.add(instance)
                for _, _, child in loads(instance):
                    if child is None or child in reach:
                        continue
                    if child in opened:
                        fail(f"combinational loop through {child}")
                    stack.append(child)
                continue
            found = set()
            for row, load, child in loads(instance):
                if child is None:
                    found.add((row, load))
                else:
                    found |= reach[child]
            reach[instance] = frozenset(found)
            stack.pop()

    rows = {}
    for instance in cells:
        row = fixed[instance]
        if row is not None:
            rows[instance] = row
            continue
        counts = collections.Counter(sink_row for sink_row, _ in reach[instance])
        if counts:
            rows[instance] = min(counts, key=lambda key: (-counts[key], ROWS.index(key)))
        else:
            rows[instance] = "no load"
    return rows, reach


def session(work, name):
    summary = work / f"{name}.summary"
    if not summary.is_file():
        fail(f"{summary} is missing")
    figures = dict(line.split(maxsplit=1) for line in summary.read_text().splitlines())
    cells = {}
    power = {}
    for instance, cell, internal, switching, leakage in read_tsv(work / f"{name}.power.tsv"):
        cells[instance] = cell
        if cell.startswith("fakeram"):
            continue
        power[instance] = [float(internal), float(switching), float(leakage), 0.0]
    for instance, clock in read_tsv(work / f"{name}.clock.tsv"):
        if instance not in power:
            fail(f"{name}: flop {instance} has clock power but no row")
        power[instance][3] = float(clock)
    total = float(figures["total_w"]) - float(figures["macro_w"]) - float(figures["pad_w"])
    rows_sum = sum(sum(values[:3]) for values in power.values())
    if abs(rows_sum - total) > TOLERANCE * total:
        fail(f"{name}: rows add up to {rows_sum * 1e3:.4f} mW, the session reports {total * 1e3:.4f} mW")
    return cells, power, total, rows_sum, float(figures["annotated_percent"])


def kinds_of(cell, row, values):
    internal, switching, leakage, clock = values
    kinds = dict.fromkeys(KINDS, 0.0)
    kinds["leakage"] = leakage
    if FLOP.match(cell):
        kinds["flop clock"] = clock
        kinds["flop data"] = internal - clock + switching
    elif row in ("clock tree", "root clock gates"):
        kinds["clock tree"] = internal + switching
    elif row == "hold cells":
        kinds["hold"] = internal + switching
    else:
        kinds["combinational"] = internal + switching
    return kinds


def register_group(name):
    return re.sub(r"\$_.*$", "", re.sub(r"\[\d+\]", "[]", name))


def clock_domains(netlist, cells):
    """Clock port behind every flop's clock pin, tracing back through the
    clock buffers and gates."""
    memo = {}

    def root(net):
        seen = []
        while net not in memo:
            seen.append(net)
            drivers = netlist.drivers.get(net, [])
            if not drivers:
                memo[net] = None
                break
            driver = drivers[0]
            if driver.startswith("@"):
                memo[net] = driver[1:]
                break
            instance = driver.rsplit(":", 1)[0]
            upstream = [net for pin, net in netlist.inputs[instance] if pin in ("A", "CLK")]
            if not upstream:
                memo[net] = None
                break
            net = upstream[0]
        for item in seen:
            memo[item] = memo[net]
        return memo[net]

    domains = {}
    for instance, cell in cells.items():
        if FLOP.match(cell):
            clock = [net for pin, net in netlist.inputs[instance] if pin == "CLK"]
            domains[instance] = root(clock[0]) if clock else None
    return domains


def hold_classes(netlist, cells, domains, crossing_sources):
    """Class of every hold cell by the endpoint it feeds and the registers or
    ports that start its path."""
    start_memo = {}

    def starts(instance):
        """Clock domains and crossing sources behind a combinational cell."""
        if instance in start_memo:
            return start_memo[instance]
        start_memo[instance] = frozenset()
        found = set()
        for pin, net in netlist.inputs[instance]:
            for driver in netlist.drivers.get(net, []):
                if driver.startswith("@"):
                    port = re.sub(r"\[\d+\]$", "", driver[1:])
                    if port.startswith("apb_"):
                        found.add("pclk")
                    elif port.startswith("vin_"):
                        found.add("clk")
                    elif port in ("rst_n", "presetn"):
                        found.add("crossing")
                    continue
                source = driver.rsplit(":", 1)[0]
                if source in domains:
                    found.add(domains[source])
                    if register_group(source).replace("[]", "") in crossing_sources:
                        found.add("crossing")
                elif not cells.get(source, "").startswith(("fakeram", "ICG")):
                    found |= starts(source)
        start_memo[instance] = frozenset(found)
        return start_memo[instance]

    def endpoints(instance):
        """Register, SRAM and port pins reached forward through logic."""
        seen = {instance}
        queue = collections.deque([instance])
        while queue and len(seen) < 5000:
            for net in netlist.outputs[queue.popleft()]:
                for pin in netlist.loads[net]:
                    if pin.startswith("@"):
                        yield ("output port", None, None)
                        continue
                    load, name = pin.rsplit(":", 1)
                    if load in domains:
                        yield ("flop", load, name)
                    elif cells.get(load, "").startswith("fakeram"):
                        yield ("sram", load, name)
                    elif load not in seen and not cells.get(load, "").startswith("ICG"):
                        seen.add(load)
                        queue.append(load)

    classes = collections.Counter()
    members = collections.defaultdict(list)
    for instance, cell in cells.items():
        if not cell.startswith("HB"):
            continue
        found = []
        for kind, load, name in endpoints(instance):
            if kind == "sram":
                found.append("SRAM input")
            elif kind == "flop" and name == "SI":
                found.append("scan input")
            elif kind == "flop":
                sources = starts(instance)
                if "crossing" in sources or sources - {domains[load], None}:
                    found.append("crossing")
                else:
                    found.append("other flop D")
            else:
                found.append("output port")
        label = collections.Counter(found).most_common(1)[0][0] if found else "no load"
        classes[label] += 1
        members[label].append(instance)
    return classes, members


def fmt(value):
    return f"{value * 1e3:9.3f}"


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()


def tables(arguments):
    work = Path(arguments.work)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    weights = dict((item.split("=")[0], float(item.split("=")[1])) for item in arguments.weights)
    names = ["signoff", "idle", "idle_lost", "bicubic", "bicubic_load"] + list(weights)
    sessions = {name: session(work, name) for name in names}

    # full load as the weighted mean of its windows
    cells = dict(sessions["signoff"][0])
    full_power = collections.defaultdict(lambda: [0.0] * 4)
    full_total = full_sum = 0.0
    for name, weight in weights.items():
        window_cells, window_power, total, rows_sum, _ = sessions[name]
        for instance, values in window_power.items():
            cells.setdefault(instance, window_cells[instance])
            full_power[instance] = [a + weight * b for a, b in zip(full_power[instance], values)]
        full_total += weight * total
        full_sum += weight * rows_sum
    sessions["full"] = (cells, dict(full_power), full_total, full_sum, None)
    for name in names:
        cells.update(sessions[name][0])

    netlist = Netlist(work / "signoff.nets.tsv")
    window_netlist = Netlist(work / "idle.nets.tsv")
    rows, _ = attribute(netlist, cells)

    # per session: row x kind, flop split
    matrix = {}
    flops = {}
    groups = {}
    for name in WINDOWS:
        _, power, total, rows_sum, _ = sessions[name]
        table = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
        split = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
        group = collections.defaultdict(lambda: [0, 0.0, ""])
        for instance, values in power.items():
            cell = cells[instance]
            row = rows[instance]
            for kind, value in kinds_of(cell, row, values).items():
                table[row][kind] += value
            if FLOP.match(cell):
                each = sum(values[:3])
                slot = 2 if ENABLE.search(instance) else 0
                split[row][slot] += 1
                split[row][slot + 1] += each
                key = register_group(instance)
                group[key][0] += 1
                group[key][1] += values[3]
                group[key][2] = row
        matrix[name] = table
        flops[name] = split
        groups[name] = group
        check = sum(sum(kinds.values()) for kinds in table.values())
        if abs(check - total) > TOLERANCE * total:
            fail(f"{name}: table adds up to {check * 1e3:.4f} mW, the session reports {total * 1e3:.4f} mW")

    # sign-off workload by unit and kind
    lines = ["Sign-off workload, standard-cell power by unit and kind (mW)", ""]
    lines.append(f"{'row':32} {'flops':>6} " + " ".join(f"{kind[:9]:>9}" for kind in KINDS) + f" {'total':>9}")
    table = matrix["signoff"]
    for row in ROWS:
        if row not in table:
            continue
        count = flops["signoff"][row][0] + flops["signoff"][row][2]
        lines.append(f"{row:32} {count:6d} " + " ".join(fmt(table[row][kind]) for kind in KINDS)
                     + " " + fmt(sum(table[row].values())))
    count = sum(split[0] + split[2] for split in flops["signoff"].values())
    lines.append(f"{'total':32} {count:6d} " + " ".join(fmt(sum(table[row][kind] for row in table)) for kind in KINDS)
                 + " " + fmt(sum(sum(kinds.values()) for kinds in table.values())))
    write(out / "signoff_unit_kind.txt", lines)

    # windows by unit and by kind
    lines = ["Standard-cell power by unit, sign-off workload and power windows (mW)", ""]
    lines.append(f"{'row':32} " + " ".join(f"{name:>12}" for name in WINDOWS))
    for row in ROWS:
        if not any(row in matrix[name] for name in WINDOWS):
            continue
        lines.append(f"{row:32} " + " ".join(f"{sum(matrix[name][row].values()) * 1e3:12.3f}" for name in WINDOWS))
    lines.append(f"{'total':32} " + " ".join(
        f"{sum(sum(kinds.values()) for kinds in matrix[name].values()) * 1e3:12.3f}" for name in WINDOWS))
    lines.append(f"{'session total':32} " + " ".join(f"{sessions[name][2] * 1e3:12.3f}" for name in WINDOWS))
    lines += ["", "By kind (mW)", ""]
    lines.append(f"{'kind':32} " + " ".join(f"{name:>12}" for name in WINDOWS))
    for kind in KINDS:
        lines.append(f"{kind:32} " + " ".join(
            f"{sum(kinds[kind] for kinds in matrix[name].values()) * 1e3:12.3f}" for name in WINDOWS))
    write(out / "windows.txt", lines)

    # flops: free-running and enable
    lines = ["Flops without and with an enable in the synthesized netlist: count, power (mW)", ""]
    lines.append(f"{'row':32} {'free':>6} {'enable':>6} " + " ".join(f"{name[:9] + ' f/e':>19}" for name in WINDOWS))
    for row in ROWS:
        split = flops["signoff"].get(row)
        if not split or split[0] + split[2] == 0:
            continue
        cells_line = f"{row:32} {split[0]:6d} {split[2]:6d} "
        cells_line += " ".join(f"{flops[name][row][1] * 1e3:9.3f} {flops[name][row][3] * 1e3:9.3f}" for name in WINDOWS)
        lines.append(cells_line)
    sums = [sum(split[index] for split in flops["signoff"].values()) for index in (0, 2)]
    lines.append(f"{'total':32} {sums[0]:6d} {sums[1]:6d} " + " ".join(
        f"{sum(s[1] for s in flops[name].values()) * 1e3:9.3f} {sum(s[3] for s in flops[name].values()) * 1e3:9.3f}"
        for name in WINDOWS))
    lines += ["", "Flop clock-pin internal power (mW) and per flop (uW)", ""]
    lines.append(f"{'flops':32} " + " ".join(f"{name:>18}" for name in WINDOWS))
    for label, test in (("free-running", lambda name: not ENABLE.search(name)), ("enable", lambda name: ENABLE.search(name)),
                        ("all", lambda name: True)):
        parts = []
        for name in WINDOWS:
            power = sessions[name][1]
            chosen = [values[3] for instance, values in power.items() if FLOP.match(cells[instance]) and test(instance)]
            parts.append(f"{sum(chosen) * 1e3:9.3f} {sum(chosen) / len(chosen) * 1e6:8.3f}")
        lines.append(f"{label:32} " + " ".join(parts))
    lines += ["", "Flops whose clock pin draws over 0.2 uW (clocked in the window): count, all their power (mW)", ""]
    parts = []
    for name in WINDOWS:
        power = sessions[name][1]
        clocked = [sum(values[:3]) for instance, values in power.items() if FLOP.match(cells[instance]) and values[3] > 0.2e-6]
        parts.append(f"{name} {len(clocked)} {sum(clocked) * 1e3:.3f}")
    lines.append(", ".join(parts))
    feedback = 0
    for instance, cell in cells.items():
        if cell.startswith("AO32x1"):
            for net in netlist.outputs[instance]:
                if any(pin.endswith(":D") and ENABLE.search(pin) for pin in netlist.loads[net]):
                    feedback += 1
                    break
    lines.append("")
    lines.append(f"AO32x1 cells {sum(1 for cell in cells.values() if cell.startswith('AO32x1'))}, "
                 f"of which {feedback} drive the D pin of an enable flop directly")
    write(out / "flops.txt", lines)

    # registers with the most clock-pin power
    lines = ["Register groups with the most flop clock-pin power (uW; count; uW a flop)", ""]
    for name in ("idle", "idle_lost", "bicubic", "bicubic_load", "full"):
        lines.append(f"{name}:")
        ranked = sorted(groups[name].items(), key=lambda item: -item[1][1])[:12]
        for key, (count, power, row) in ranked:
            lines.append(f"  {key:56} {row:30} {power * 1e6:9.1f} {count:5d} {power / count * 1e6:7.3f}")
        lines.append("")
    write(out / "clock_registers.txt", lines)

    # hold cells by endpoint class
    crossing = tomllib.loads(Path(arguments.crossings).read_text()).get("crossing", [])
    sources = {source for entry in crossing for source in entry.get("from", [])}
    if not sources:
        fail(f"no crossing in {arguments.crossings}")
    window_cells = sessions["idle"][0]
    domains = clock_domains(window_netlist, window_cells)
    classes, members = hold_classes(window_netlist, window_cells, domains, sources)
    signoff_power = sessions["signoff"][1]
    instances = {}
    if arguments.instances:
        for row in read_tsv(Path(arguments.instances)):
            instances[row[0]] = float(row[5])
    lines = ["Hold cells (HB1xp67 to HB4xp67) of the window layout by the endpoint they feed", ""]
    lines.append(f"{'class':16} {'cells':>6} {'signoff_uW':>11} {'table_uW':>9}")
    for label, count in classes.most_common():
        own = sum(sum(signoff_power.get(instance, [0.0] * 3)[:3]) for instance in members[label])
        table_power = sum(instances.get(instance, 0.0) for instance in members[label])
        lines.append(f"{label:16} {count:6d} {own * 1e6:11.1f} {table_power * 1e6:9.1f}")
    lines.append(f"{'total':16} {sum(classes.values()):6d}")
    write(out / "hold_cells.txt", lines)

    # session totals and the check
    lines = ["Sessions: standard-cell total reported and rows added (mW)", ""]
    for name in WINDOWS:
        _, _, total, rows_sum, share = sessions[name]
        annotated = f", {share:.1f} % of pins annotated" if share is not None and name != "signoff" else ""
        lines.append(f"{name:14} reported {total * 1e3:9.3f} rows {rows_sum * 1e3:9.3f}{annotated}")
    if instances:
        table_total = sum(value for instance, value in instances.items() if not cells.get(instance, "x").startswith("fakeram")
                          and instance in cells)
        lines.append(f"sign-off instances table, standard cells {table_total * 1e3:.3f}")
    moved = collections.Counter(rows[instance] for instance in cells if row_of(instance, cells[instance]) is None)
    lines.append("")
    lines.append("combinational cells by row: " + ", ".join(f"{row} {count}" for row, count in moved.most_common()))
    write(out / "summary.txt", lines)
    print("power breakdown: every session adds up within 0.5 %")


def drop(arguments):
    rows = read_tsv(Path(arguments.source))
    rows.sort(key=lambda row: -sum(float(value) for value in row[2:5]))
    kept = rows[arguments.count:]
    with open(arguments.target, "w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\n")
        for row in kept:
            table.write("\t".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("tables")
    make.add_argument("--work", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--crossings", required=True)
    make.add_argument("--weights", nargs="+", required=True)
    make.add_argument("--instances")
    make.set_defaults(run=tables)
    damage = commands.add_parser("drop")
    damage.add_argument("source")
    damage.add_argument("target")
    damage.add_argument("count", type=int)
    damage.set_defaults(run=drop)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    arguments.run(arguments)


if __name__ == "__main__":
    main()
