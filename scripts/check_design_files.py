import json, re, sys

standard_path, fast_path, sdc_path = sys.argv[1:4]
standard = json.load(open(standard_path))
fast = json.load(open(fast_path))
match = re.search(r"^set ::fast_grade_period ([0-9.]+)", open(sdc_path).read(), re.M)
if not match:
    sys.exit(f"design files: no fast grade period in {sdc_path}")
period = float(match.group(1)) / 1000

faults = []
fast_clocks = [clock for clock in fast["clocks"] if clock["port"] == "clk"]
if len(fast_clocks) != 1:
    faults.append(f"{fast_path} has {len(fast_clocks)} clk clocks")
for clock in fast_clocks:
    for key in ("period_ns", "target_ns"):
        if abs(clock[key] - period) > 1e-9:
            faults.append(f"{fast_path} gives clk {key} {clock[key]}, the fast grade's period is {period:g}")
for clock in standard["clocks"] + fast["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = clock["target_ns"] = None

def flatten(value, path):
    if isinstance(value, dict):
        items = value.items()
    elif isinstance(value, list):
        items = enumerate(value)
    else:
        return {path: value}
    leaves = {path: type(value).__name__}
    for key, item in items:
        leaves.update(flatten(item, f"{path}/{key}"))
    return leaves

standard_leaves = flatten(standard, "")
fast_leaves = flatten(fast, "")
for path in sorted(set(standard_leaves) | set(fast_leaves)):
    if standard_leaves.get(path, "(none)") != fast_leaves.get(path, "(none)"):
        faults.append(f"{fast_path} differs from {standard_path} at {path}: "
                      f"{fast_leaves.get(path, '(none)')!r} against {standard_leaves.get(path, '(none)')!r}")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print(f"PASS {fast_path} equals {standard_path} but for clk at {period:g} ns")
