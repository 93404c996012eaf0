# Layout picture of the ECO build: macros in blue, cells in grey, unused
# spares in pink, and the spares that the repair uses in red with the wires
# of their nets in black, from the final DEF, the cell LEFs and the ECO's
# lists of repair cells and nets.
import re

import pya


def read_names(path):
    names = set()
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            names.add(line.replace("\\", ""))
    if not names:
        raise RuntimeError(f"repair_picture: {path} names nothing")
    return names


repair_cells = read_names(cells)
repair_nets = read_names(nets)

lef_sizes = {}
for path in lefs.split():
    name = None
    for line in open(path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and name:
            lef_sizes[name] = (float(match.group(1)), float(match.group(2)))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = ["die", "macro", "cell", "spare", "repair", "wire"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}

# Cells are a pixel or less across at this scale, so each repair cell gets a
# marker 3 um wide and each wire a path 1 um wide.
marker = 1500
wire_width = 1000

units = 1000.0
section = None
net = None
found_cells = set()
found_nets = set()
with open(def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(layers["die"]).insert(pya.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in lef_sizes:
                continue
            width, height = lef_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
            name = name.replace("\\", "")
            if name in repair_cells:
                found_cells.add(name)
                top.shapes(layers["repair"]).insert(box.enlarged(marker - box.width() // 2, marker - box.height() // 2))
                continue
            if name.startswith("spare_"):
                kind = "spare"
            elif master.startswith("fakeram"):
                kind = "macro"
            else:
                kind = "cell"
            top.shapes(layers[kind]).insert(box)
        elif section == "NETS":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
                if net in repair_nets:
                    found_nets.add(net)
            if net not in repair_nets or not re.search(r"\bROUTED\b|^\s*NEW\b", line):
                continue
            # A point may give * for the coordinate of the point before it,
            # and a third number, the wire's extension, which is left out.
            points = []
            for point in re.findall(r"\(([^)]*)\)", line.split("RECT")[0]):
                values = point.split()
                if len(values) < 2:
                    continue
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            if len(points) > 1:
                path = pya.Path([pya.Point(x, y) for x, y in points], wire_width)
                top.shapes(layers["wire"]).insert(path)

missing = sorted((repair_cells - found_cells) | (repair_nets - found_nets))
if missing:
    raise RuntimeError(f"repair_picture: not in {def_file}: {' '.join(missing)}")
if top.shapes(layers["wire"]).is_empty():
    raise RuntimeError(f"repair_picture: the repair nets have no routed wire in {def_file}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
styles = {
    "die": (0x000000, 0x000000),
    "macro": (0x7a9cc6, 0xc9d9ec),
    "cell": (0xb0b0b0, 0xd8d8d8),
    "spare": (0xe8a0a0, 0xe8a0a0),
    "wire": (0x000000, 0x000000),
    "repair": (0xd01010, 0xd01010),
}
for kind, (frame, fill) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{kinds.index(kind)}/0@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, 600, 460)
print(f"repair_picture: {len(found_cells)} repair cells and {len(found_nets)} nets drawn in {out}")
