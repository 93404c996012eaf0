# Layout picture of the final block: macros in blue, cells in grey, the spare
# islands in red and the clock tree in green, from the final DEF and the cell
# LEFs.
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

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = ["die", "macro", "cell", "clock", "spare"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}

units = 1000.0
in_components = False
counts = dict.fromkeys(kinds, 0)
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
            if name.startswith("spare_"):
                kind = "spare"
            elif master.startswith("fakeram"):
                kind = "macro"
            elif master.startswith("ICG") or name.startswith(("clkbuf", "sram_lead")):
                kind = "clock"
            else:
                kind = "cell"
            counts[kind] += 1
            top.shapes(layers[kind]).insert(box)

if counts["spare"] == 0 or counts["clock"] == 0:
    raise RuntimeError(f"spares_picture: no spare or clock cell found in {def_file}")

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
    "clock": (0x1a8a3a, 0x1a8a3a),
    "spare": (0xd01010, 0xd01010),
}
for kind, (frame, fill) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{kinds.index(kind)}/0@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 1 if kind == "die" else 0
    node.width = 2 if kind == "spare" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, 600, 460)
print(f"spares_picture: {counts['spare']} spare and {counts['clock']} clock cells drawn in {out}")
