import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="floorplan picture with the spare cells marked")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# macro sizes from the LEFs
sizes = {}
for path in args.lef:
    with open(path) as file:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))

with open(args.def_file) as file:
    text = file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
spares = layout.layer(3, 0)
x0, y0, x1, y1 = die
for edge in (db.DBox(x0, y0, x1, y0 + 0.5), db.DBox(x0, y1 - 0.5, x1, y1),
             db.DBox(x0, y0, x0 + 0.5, y1), db.DBox(x1 - 0.5, y0, x1, y1)):
    top.shapes(outline).insert(edge)

# Spares are drawn 4 um square around their cell, so that a group shows at
# the width of the picture.
spare_count = 0
for name, master, x, y, orient in re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", section, re.M):
    x, y = float(x) / units, float(y) / units
    if master.startswith("fakeram") or master == "chest_lane":
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macros).insert(db.DBox(x, y, x + width, y + height))
    elif name.startswith("spare_"):
        top.shapes(spares).insert(db.DBox(x - 2, y - 2, x + 2, y + 2))
        spare_count += 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)
for layer, color in ((outline, 0x000000), (macros, 0x4060c0), (spares, 0xe02020)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 5 if layer == macros else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
view.save_image(args.out, args.width, height)
print(f"spare picture: {spare_count} spare cells marked in {args.out}")
