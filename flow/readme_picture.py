import argparse
import re
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser(description="small picture of a routed level: SRAMs, lanes, cell density and signal wires")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--window", type=float, default=3.0, help="side of the density window, um")
args = parser.parse_args()

# macro sizes from the LEFs
sizes = {}
for path in args.lef:
    with open(path) as file:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))

with open(args.def_file) as file:
    text = file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
scale = args.width / (die[2] - die[0])
width = args.width
height = int(round((die[3] - die[1]) * scale))


def columns(x):
    return np.clip(((np.asarray(x) - die[0]) * scale).astype(int), 0, width - 1)


def rows(y):
    return np.clip(((die[3] - np.asarray(y)) * scale).astype(int), 0, height - 1)


def pixels(box):
    x0, y0, x1, y1 = box
    return slice(int(round((die[3] - y1) * scale)), int(round((die[3] - y0) * scale))), \
        slice(int(round((x0 - die[0]) * scale)), int(round((x1 - die[0]) * scale)))


# components
# Fill, taps and decaps are left out, so that the density is that of the logic.
srams = []
lanes = []
cell_x = []
cell_y = []
cell_area = []
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for master, x, y, orient in re.findall(r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                                       components, re.M):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    x, y = float(x) / units, float(y) / units
    if master.startswith("fakeram"):
        srams.append((x, y, x + cell_width, y + cell_height))
    elif master == "chest_lane":
        lanes.append((x, y, x + cell_width, y + cell_height))
    else:
        cell_x.append(x + cell_width / 2)
        cell_y.append(y + cell_height / 2)
        cell_area.append(cell_width * cell_height)


def window_sum(values, radius):
    padded = np.pad(values, ((radius + 1, radius), (radius + 1, radius)))
    total = padded.cumsum(0).cumsum(1)
    size = 2 * radius + 1
    return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]


# cell density
# Each cell's area is counted at its centre and summed over a square window,
# against the area of that window outside the macros.
area = np.zeros((height, width))
np.add.at(area, (rows(cell_y), columns(cell_x)), cell_area)
outside = np.ones((height, width))
for box in srams + lanes:
    outside[pixels(box)] = 0
radius = max(1, int(round(args.window / 2 * scale)))
density = window_sum(area, radius) / np.maximum(window_sum(outside, radius) / scale ** 2, 1e-9)

# signal wires by layer pair, with their colour and opacity
# Each wire is drawn one pixel wide along its centre line. Power and ground
# nets are left out, and so are M1 and the supply layers M8 and M9.
wires = [(("M2", "M3"), 0xff5a5a, 0.18), (("M4", "M5"), 0xffc040, 0.25), (("M6", "M7"), 0x40d0ff, 0.4)]
layer_group = {layer: group for group, (layers, _, _) in enumerate(wires) for layer in layers}
segments = {layer: [] for layer in layer_group}
segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
nets = text[text.index("\nNETS"):text.index("END NETS")]
for statement in nets.split(";\n"):
    if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
        continue
    for layer, x0, y0, x1, y1 in segment.findall(statement):
        if layer in segments:
            segments[layer].append((int(x0), int(y0), int(x0) if x1 == "*" else int(x1), int(y0) if y1 == "*" else int(y1)))

# wire groups at each pixel, one bit a group
wire_groups = np.zeros((height, width), np.uint8)
for layer in segments:
    if not segments[layer]:
        continue
    ends = np.array(segments[layer], float) / units
    left = columns(np.minimum(ends[:, 0], ends[:, 2]))
    right = columns(np.maximum(ends[:, 0], ends[:, 2]))
    top = rows(np.maximum(ends[:, 1], ends[:, 3]))
    bottom = rows(np.minimum(ends[:, 1], ends[:, 3]))
    steps = np.zeros((height + 1, width + 1), np.int32)
    flat = top == bottom
    np.add.at(steps, (top[flat], left[flat]), 1)
    np.add.at(steps, (top[flat], right[flat] + 1), -1)
    cover = steps.cumsum(1)[:height, :width]
    steps[:] = 0
    np.add.at(steps, (top[~flat], left[~flat]), 1)
    np.add.at(steps, (bottom[~flat] + 1, left[~flat]), -1)
    cover += steps.cumsum(0)[:height, :width]
    wire_groups[cover > 0] |= 1 << layer_group[layer]

# colours
# The base colour is that of the empty die, a density step or a macro. Each
# wire group present is blended over it, lowest first, and the macros'
# outlines go on top.
density_steps = [0.1, 0.3, 0.5, 0.7]
bases = [0x101010, 0x3c3c3c, 0x6a6a6a, 0x9a9a9a, 0xd0d0d0, 0x26365a, 0x1f4d2a]
outlines = [0x9cc0ff, 0xa0f0a8]

base = np.digitize(density, density_steps).astype(np.uint8)
for box in srams:
    base[pixels(box)] = 5
for box in lanes:
    base[pixels(box)] = 6
index = base * (1 << len(wires)) + wire_groups


def rgb(color):
    return np.array([(color >> 16) & 255, (color >> 8) & 255, color & 255], float)


palette = []
for color in bases:
    for groups in range(1 << len(wires)):
        blend = rgb(color)
        for group, (_, wire_color, alpha) in enumerate(wires):
            if groups >> group & 1:
                blend = (1 - alpha) * blend + alpha * rgb(wire_color)
        palette.append(blend)
for position, boxes in enumerate((srams, lanes)):
    palette.append(rgb(outlines[position]))
    outline = len(palette) - 1
    for box in boxes:
        row_slice, column_slice = pixels(box)
        index[row_slice.start:row_slice.start + 2, column_slice] = outline
        index[row_slice.stop - 2:row_slice.stop, column_slice] = outline
        index[row_slice, column_slice.start:column_slice.start + 2] = outline
        index[row_slice, column_slice.stop - 2:column_slice.stop] = outline


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


# indexed PNG, each row led by filter type 0
lines = np.zeros((height, width + 1), np.uint8)
lines[:, 1:] = index
with open(args.out, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    file.write(chunk(b"PLTE", np.round(palette).astype(np.uint8).tobytes()))
    file.write(chunk(b"IDAT", zlib.compress(lines.tobytes(), 9)))
    file.write(chunk(b"IEND", b""))
wire_count = sum(len(found) for found in segments.values())
print(f"readme picture: {len(srams)} SRAMs, {len(lanes)} lanes, {len(cell_area)} cells, "
      f"{wire_count} wire segments, {width} x {height} px in {args.out}")
