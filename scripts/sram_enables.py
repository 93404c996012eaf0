#!/usr/bin/env python3
import argparse
import re
import sys

TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
MASTER = re.compile(r"^\s*(fakeram7_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
UNITS = {"u_row_store": "rows", "u_feature_store": "feature", "u_output_store": "output", "u_weight_store": "weight"}
COUNTS = {"rows": 2, "feature": 4, "output": 2, "weight": 2}
DUT_SCOPE = ("blondin_sr_tb", "dut")


def fail(message):
    print(f"FAIL sram enables: {message}")
    sys.exit(1)


# NETLIST
def sram_instances(netlist):
    with open(netlist) as source:
        text = source.read()
    instances = {}
    for master, name in MASTER.findall(text):
        name = name.lstrip("\\")
        unit = UNITS.get(name.split(".")[0])
        if unit is None:
            fail(f"{name} ({master}) lies in no unit that owns an SRAM")
        instances[name] = unit
    for unit, count in COUNTS.items():
        found = sum(1 for kind in instances.values() if kind == unit)
        if found != count:
            fail(f"{netlist} holds {found} SRAMs of the {unit} kind, the design has {count}")
    return instances


# WINDOW SCAN
# One pass over the window's waveform. Each net of the netlist (the dut scope)
# adds its unknown bits times their duration. At every rising edge of clk the
# SRAM pins are taken as they stood before the edge, since a value that
# changes at the edge's own time step was written by that edge.
def unknown_bits(value, width):
    if len(value) >= width:
        value = value[-width:]
    elif value[0] in "xXzZ":
        value = value[0] * (width - len(value)) + value
    return sum(1 for bit in value if bit in "xXzZ")


def scan(vcd, netlist, summary):
    instances = sram_instances(netlist)
    scope = []
    widths = {}
    sram_pins = {}
    clock = None
    timescale = None
    with open(vcd) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                while "$end" not in words:
                    words += next(source).split()
                timescale = "".join(words[1:words.index("$end")])
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                if tuple(scope) == DUT_SCOPE:
                    widths[code] = width
                    if name == "clk":
                        clock = code
                elif len(scope) == 3 and tuple(scope[:2]) == DUT_SCOPE and scope[2] in instances:
                    if name in ("ce_in", "we_in"):
                        sram_pins[(scope[2], name)] = code
            elif words[0] == "$enddefinitions":
                break
        if clock is None:
            fail(f"{vcd} has no clk in the netlist's scope")
        match = re.match(r"^(1|10|100)(s|ms|us|ns|ps|fs)$", timescale or "")
        if not match:
            fail(f"cannot read the time scale '{timescale}' of {vcd}")
        unit_ps = int(match.group(1)) * TIME_UNITS[match.group(2)]
        for name in instances:
            for pin in ("ce_in", "we_in"):
                if (name, pin) not in sram_pins:
                    fail(f"{vcd} has no {pin} of {name}")

        # Codes of the netlist's nets, and the SRAM pins watched at each edge
        tracked = set(sram_pins.values()) | {clock}
        values = {code: "x" for code in tracked}
        unknown = {code: width for code, width in widths.items()}
        never_known = set(widths)
        total_unknown = sum(unknown.values())
        total_bits = total_unknown
        counts = {name: {"enabled": 0, "writes": 0, "unknown": 0} for name in instances}
        edges = 0
        first_rise = None
        last_rise = None
        start = None
        time = None
        unknown_time = 0.0
        before = {}
        rose = False

        def close_step():
            nonlocal edges, first_rise, last_rise
            if rose:
                edges += 1
                if first_rise is None:
                    first_rise = time
                last_rise = time
                for name in instances:
                    enable = before.get(sram_pins[(name, "ce_in")], values[sram_pins[(name, "ce_in")]])
                    write = before.get(sram_pins[(name, "we_in")], values[sram_pins[(name, "we_in")]])
                    if enable != "0":
                        counts[name]["enabled"] += 1
                        if enable != "1":
                            counts[name]["unknown"] += 1
                        elif write == "1":
                            counts[name]["writes"] += 1

        for line in source:
            head = line[0]
            if head == "#":
                close_step()
                before.clear()
                rose = False
                now = int(line[1:])
                if start is None:
                    start = now
                else:
                    unknown_time += total_unknown * (now - time)
                time = now
                continue
            if head == "0" or head == "1":
                value = head
                code = line[1:-1]
                bits = 0
            elif head in "xXzZ":
                value = head
                code = line[1:-1]
                bits = 1
            elif head == "b" or head == "B":
                value, code = line[1:].split()
                bits = None
            elif head == "$":
                if line.startswith("$dumpoff"):
                    fail(f"{vcd} still holds the simulator's closing dump")
                continue
            else:
                continue
            old = unknown.get(code)
            if old is not None:
                if bits is None:
                    bits = unknown_bits(value, widths[code])
                if bits != old:
                    total_unknown += bits - old
                    unknown[code] = bits
                    if old == widths[code]:
                        never_known.discard(code)
            if code in tracked:
                if code not in before:
                    before[code] = values[code]
                if code == clock and value == "1" and before[code] == "0":
                    rose = True
                values[code] = value
        close_step()

    if start is None or time == start or edges < 2:
        fail(f"{vcd} spans fewer than two clk edges")
    with open(summary, "w") as out:
        out.write(f"window {vcd}\n")
        out.write(f"span_ps {start} {time}\n")
        out.write(f"clk_edges {edges}\n")
        out.write(f"clk_period_ps {(last_rise - first_rise) * unit_ps / (edges - 1):.2f}\n")
        out.write(f"nets {len(widths)} bits {total_bits}\n")
        out.write(f"unknown_share {unknown_time / (total_bits * (time - start)):.4f}\n")
        out.write(f"unknown_throughout {sum(widths[code] for code in never_known) / total_bits:.4f}\n")
        for name in sorted(instances):
            count = counts[name]
            out.write(f"sram {name} {instances[name]} {count['enabled']} {count['writes']} {count['unknown']}\n")


# CHECK
def read_summary(path):
    result = {"srams": {}}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 6 and words[0] == "sram":
                name, kind, enabled, writes, unknown = words[1:]
                result["srams"][name] = (kind, int(enabled), int(writes), int(unknown))
            elif len(words) == 2 and words[0] == "clk_edges":
                result[words[0]] = int(words[1])
            elif len(words) == 2 and words[0] in ("clk_period_ps", "unknown_share", "unknown_throughout"):
                result[words[0]] = float(words[1])
            elif not words or words[0] not in ("window", "span_ps", "nets"):
                fail(f"cannot read the line '{line.strip()}' of {path}")
    for key in ("clk_edges", "clk_period_ps", "unknown_share", "unknown_throughout"):
        if key not in result:
            fail(f"{path} has no {key} line")
    if sorted(kind for kind, *_ in result["srams"].values()) != sorted(k for k, n in COUNTS.items() for _ in range(n)):
        fail(f"{path} does not list the ten SRAMs")
    return result


# An idle window may enable no SRAM. Bicubic-only may enable the feature SRAMs
# never and the weight SRAMs only to write them, and a load window is a
# bicubic-only window that must hold weight writes. Full load must enable every
# one. The blanking part of a full-load line is listed without a bound.
def verdict(mode, kind, enabled, writes):
    if mode == "idle":
        return enabled == 0
    if mode in ("bicubic", "load") and kind == "feature":
        return enabled == 0
    if mode in ("bicubic", "load") and kind == "weight":
        return enabled == writes
    if mode == "full":
        return enabled > 0
    return True


def check(windows, period):
    failed = 0
    print(f"{'mode':8} {'window':18} {'edges':>6} {'clk_ps':>7} {'unknown_%':>9} {'all_window_%':>12}")
    summaries = []
    for window in windows:
        match = re.match(r"^(full|blank|bicubic|load|idle)=(.+)$", window)
        if not match:
            fail(f"cannot read the window '{window}' (MODE=SUMMARY)")
        mode, path = match.groups()
        summary = read_summary(path)
        summaries.append((mode, path, summary))
        label = re.sub(r"\.summary$", "", path.split("/")[-1])
        print(f"{mode:8} {label:18} {summary['clk_edges']:6d} {summary['clk_period_ps']:7.1f} "
              f"{100 * summary['unknown_share']:9.1f} {100 * summary['unknown_throughout']:12.1f}")
        if abs(summary["clk_period_ps"] - period) > 0.01 * period:
            fail(f"{path} was simulated at a {summary['clk_period_ps']:.1f} ps clk, the grade's period is {period} ps")
    print()
    print(f"{'mode':8} {'window':18} {'sram':30} {'kind':8} {'enabled':>8} {'writes':>7} {'unknown':>8}  verdict")
    for mode, path, summary in summaries:
        label = re.sub(r"\.summary$", "", path.split("/")[-1])
        for name, (kind, enabled, writes, unknown) in sorted(summary["srams"].items()):
            passed = verdict(mode, kind, enabled, writes)
            failed += not passed
            print(f"{mode:8} {label:18} {name:30} {kind:8} {enabled:8d} {writes:7d} {unknown:8d}  {'pass' if passed else 'FAIL'}")

    # WEIGHT WRITES IN BICUBIC-ONLY
    print()
    empty = 0
    for mode, path, summary in summaries:
        if mode not in ("bicubic", "load"):
            continue
        label = re.sub(r"\.summary$", "", path.split("/")[-1])
        weights = {name: counts for name, counts in summary["srams"].items() if counts[0] == "weight"}
        writes = sum(counts[2] for counts in weights.values())
        reads = sum(counts[1] - counts[2] for counts in weights.values())
        each = ", ".join(f"{name.split('.')[1]} {counts[2]}" for name, counts in sorted(weights.items()))
        print(f"{mode:8} {label:18} weight writes {writes} ({each}), other weight enables {reads}")
        if mode == "load" and writes == 0:
            print(f"{mode:8} {label:18} holds no weight write  FAIL")
            empty += 1
    if failed or empty:
        print(f"FAIL sram enables: {failed} SRAM windows out of bounds, {empty} load windows without a weight write")
        sys.exit(1)
    print("PASS sram enables")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scanner = commands.add_parser("scan")
    scanner.add_argument("vcd")
    scanner.add_argument("netlist")
    scanner.add_argument("summary")
    checker = commands.add_parser("check")
    checker.add_argument("--period-ns", type=float, required=True)
    checker.add_argument("windows", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "scan":
        scan(arguments.vcd, arguments.netlist, arguments.summary)
    else:
        check(arguments.windows, 1e3 * arguments.period_ns)


if __name__ == "__main__":
    main()
