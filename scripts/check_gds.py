import re
import sys

import pya

design = "blondin_sr"
sram_cells = {"fakeram7_2048x39", "fakeram7_64x256"}


def netlist_ports(path):
    ports = []
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"\s*(wire|endmodule)\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", line)
            if not match:
                continue
            _, msb, lsb, name = match.groups()
            if msb is None:
                ports.append(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    if not ports:
        raise RuntimeError(f"no ports found in {path}")
    return ports


def def_die(path):
    units = None
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise RuntimeError(f"no DIEAREA in {path}")


failures = []
layout = pya.Layout()
layout.read(gds)

# TOP CELL AND OUTLINE
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: top cells {tops}")
if tops != [design]:
    failures.append(f"top cells are {tops}, not {design} alone")
top = layout.cell(design)
if top is None:
    print(f"gds: FAIL no cell {design}")
    sys.exit(1)
box = top.dbbox()
width, height = def_die(die_def)
print(f"gds: outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, die {width:.3f} x {height:.3f} um")
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
    failures.append("outline differs from the die")

# CELLS
# The kit has no layout for its SRAMs, so their cells are empty. Any other
# empty cell is a cell layout that the merge did not find.
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
print(f"gds: {layout.cells()} cells, empty: {empty}")
for name in empty:
    if name not in sram_cells:
        failures.append(f"cell {name} is empty")
for name in sorted(sram_cells - set(empty)):
    failures.append(f"SRAM cell {name} is missing or not empty")

# PIN LABELS
labels = {}
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.is_text():
            point = shape.text.trans.disp
            labels.setdefault(shape.text_string, []).append(
                (str(layout.get_info(index)), point.x * layout.dbu, point.y * layout.dbu))
expected = netlist_ports(netlist)
layers = sorted({layer for places in labels.values() for layer, _, _ in places})
print(f"gds: {len(labels)} labels on layers {layers}, {len(expected)} signal ports in the netlist")
for port in expected:
    if port not in labels:
        failures.append(f"port {port} has no label")
        continue
    edge = "west" if port.startswith("vin_") else "east" if port.startswith("vout_") else "south"
    on_edge = {
        "west": lambda x, y: abs(x) < 0.5,
        "east": lambda x, y: abs(x - width) < 0.5,
        "south": lambda x, y: abs(y) < 0.5,
    }[edge]
    if not any(on_edge(x, y) for _, x, y in labels[port]):
        failures.append(f"label {port} is not on the {edge} edge")
for supply in ("VDD", "VSS"):
    if supply not in labels:
        failures.append(f"no {supply} label")
for name in sorted(set(labels) - set(expected) - {"VDD", "VSS"}):
    failures.append(f"label {name} is not a port of the netlist")

for failure in failures:
    print(f"gds: FAIL {failure}")
if failures:
    sys.exit(1)
print("gds: PASS")
