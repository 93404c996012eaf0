# Layout picture of the ECO build: macros, the start's cells in grey and the
# ECO's new cells in red, from the final DEF and the cell LEFs.
import re

import pya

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

new_cells = set(line.strip().replace("\\", "") for line in open(cells) if line.strip())

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "cell", "new"])}

units = 1000.0
in_components = False
found = 0
with open(def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(layers["die"]).insert(pya.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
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
            if name in new_cells:
                kind = "new"
                found += 1
            elif master.startswith("fakeram"):
                kind = "macro"
            else:
                kind = "cell"
            top.shapes(layers[kind]).insert(box)

if found != len(new_cells):
    raise RuntimeError(f"eco_picture: {found} of {len(new_cells)} new cells found in the DEF")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
styles = {
    "die": (0x000000, 0x000000, 1),
    "macro": (0x7a9cc6, 0xc9d9ec, 0),
    "cell": (0xb0b0b0, 0xd8d8d8, 0),
    "new": (0xd01010, 0xd01010, 0),
}
for kind, (frame, fill, dither) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(layers).index(kind)}/0@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 1 if kind == "die" else 0
    node.width = 2 if kind == "new" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, 600, 460)
print(f"eco_picture: {found} new cells drawn in {out}")
