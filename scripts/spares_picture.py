#!/usr/bin/env python3
import argparse
import collections
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="a placed or routed DEF of swf_top")
parser.add_argument("--lef", action="append", required=True, help="LEF files that give the macros' sizes")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# DEF AND LEF
text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = [(int(x), int(y), int(count) * int(step))
        for x, y, count, step in re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text)]
row_ys = sorted({row[1] for row in rows})
row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
core = (min(row[0] for row in rows), row_ys[0], max(row[0] + row[2] for row in rows), row_ys[-1] + row_height)

blocks = {}
for path in arguments.lef:
    for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", open(path).read(), re.S):
        size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", body)
        if re.search(r"\n\s*CLASS BLOCK", body) and size:
            blocks[name] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))

section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for name, master, rest in re.findall(r"- (\S+) (\S+)(.*?);", section, flags=re.S):
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
    if place:
        cells.append((name, master, int(place.group(1)), int(place.group(2))))

spares = [cell for cell in cells if cell[0].startswith("spare_")]
if not spares:
    raise SystemExit(f"{arguments.def_file} holds no spare_* cells")

# COUNTS
by_master = collections.Counter(cell[1] for cell in spares)
groups = sorted({re.match(r"(spare_\d+)_", cell[0]).group(1) for cell in spares})
for master, count in sorted(by_master.items()):
    print(f"{master:<18} {count:5d}")
print(f"{len(spares)} spare cells in {len(groups)} groups, {arguments.def_file}")

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("swf_top")
layers = {
    "die": (layout.layer(1, 0), 0x404040, False),
    "core": (layout.layer(2, 0), 0xa0a0a0, False),
    "macro": (layout.layer(3, 0), 0x5a6e8c, True),
    "cell": (layout.layer(4, 0), 0x3a3a3a, True),
    "transmit": (layout.layer(5, 0), 0x3c8c50, True),
    "gate": (layout.layer(6, 0), 0xffb000, True),
    "flop": (layout.layer(7, 0), 0xff3020, True),
    "tie": (layout.layer(8, 0), 0x40c0ff, True),
    "label": (layout.layer(9, 0), 0xffffff, False),
}


def box(kind, x0, y0, x1, y1):
    top.shapes(layers[kind][0]).insert(db.Box(x0, y0, x1, y1))


box("die", *die)
box("core", *core)
dot = int(0.0025 * (die[2] - die[0]))
mark = 2 * dot
for name, master, x, y in cells:
    if master in blocks:
        width, height = blocks[master]
        box("macro", x, y, x + width, y + height)
    elif name.startswith("spare_"):
        kind = "flop" if "_sdf" in master else "tie" if "_tie" in master else "gate"
        box(kind, x - mark, y - mark, x + mark, y + mark)
    elif re.match(r"g_tx_port\\?\[\d\\?\]\.u_tx_port\.", name):
        box("transmit", x - dot // 2, y - dot // 2, x + dot // 2, y + dot // 2)
    elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        box("cell", x - dot // 4, y - dot // 4, x + dot // 4, y + dot // 4)

label_size = 0.012 * (die[2] - die[0])
captions = [f"{len(spares)} spare cells in {len(groups)} groups: flops red, gates yellow, ties blue, transmit ports green",
            f"scripts/spares_picture.py from {arguments.def_file}"]
for line, caption in enumerate(captions):
    place = db.Trans(db.Point(die[0], die[3] + int((2.6 - 1.4 * line) * label_size)))
    top.shapes(layers["label"][0]).insert(db.Text(caption, place))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("default-text-size", str(label_size / units))
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for kind, (layer, colour, filled) in layers.items():
    node = lay.LayerProperties()
    node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
height = int(arguments.width * (die[3] - die[1] + 5 * label_size) / (die[2] - die[0]))
margin = label_size / 2
view.zoom_box(db.DBox((die[0] - margin) / units, (die[1] - margin) / units, (die[2] + margin) / units,
                      (die[3] + 4 * label_size) / units))
view.save_image(arguments.out, arguments.width, height)

# The PNG's own comment names the script and the DEF too, so the picture says where it came from when it is
# committed.
data = open(arguments.out, "rb").read()
comment = f"Comment\0made by scripts/spares_picture.py from {arguments.def_file}".encode()
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment))
end_of_header = 8 + 4 + 4 + 13 + 4
open(arguments.out, "wb").write(data[:end_of_header] + chunk + data[end_of_header:])
print(f"wrote {arguments.out}")
