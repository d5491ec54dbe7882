import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="picture of a metal-only change: its wires and used spares")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--nets", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    with open(path) as file:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))

with open(args.def_file) as file:
    text = file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = args.area

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("change")
cells_layer = layout.layer(1, 0)
used_layer = layout.layer(2, 0)
wire_layers = {f"M{index}": layout.layer(10 + index, 0) for index in range(1, 10)}
widths = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.032}

# cells of the region, fill and taps left out
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
used = set(args.cells)
for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                                     components, re.M):
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    x, y = float(x) / units, float(y) / units
    width, height = sizes[master]
    if x + width < x0 or x > x1 or y + height < y0 or y > y1:
        continue
    box = db.DBox(x, y, x + width, y + height)
    top.shapes(used_layer if name in used else cells_layer).insert(box)

# wires of the changed nets
nets = text[text.index("\nNETS"):text.index("END NETS")]
for statement in nets.split(";\n"):
    words = statement.split()
    if len(words) < 2 or words[0] != "-" or words[1] not in args.nets:
        continue
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        layer = segment.split()[0]
        if layer not in wire_layers:
            continue
        previous = None
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
            if previous is None:
                point = (float(px) / units, float(py) / units)
            else:
                point = (previous[0] if px == "*" else float(px) / units, previous[1] if py == "*" else float(py) / units)
                path = db.DPath([db.DPoint(*previous), db.DPoint(*point)], widths.get(layer, 0.04) * 4)
                top.shapes(wire_layers[layer]).insert(path)
            previous = point

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)
colors = [(cells_layer, 0xb0b0b0, 1), (used_layer, 0xe02020, 0)]
colors += [(wire_layers[name], color, 0) for name, color in
           (("M1", 0x808080), ("M2", 0x2060e0), ("M3", 0x20a040), ("M4", 0xe08000), ("M5", 0x9020c0))]
for layer, color, pattern in colors:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(x0, y0, x1, y1))
height = int(args.width * (y1 - y0) / (x1 - x0))
view.save_image(args.out, args.width, height)
print(f"metal picture: {len(args.nets)} nets and {len(used)} used spares in {args.out}")
