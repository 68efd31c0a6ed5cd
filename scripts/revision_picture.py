#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_nets import nets, wires  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF before the ECO")
parser.add_argument("--final", required=True, help="DEF after the ECO")
parser.add_argument("--touched", required=True, help="the stage's list of touched nets")
parser.add_argument("--lef", required=True, help="the cells' LEF, for their sizes")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=600)
arguments = parser.parse_args()

# DEF AND LEF
text = open(arguments.final).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
sizes = {name: (round(float(width) * units), round(float(height) * units))
         for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+) ;",
                                                 open(arguments.lef).read(), re.S)}
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for name, master, rest in re.findall(r"- (\S+) (\S+)(.*?);", section, flags=re.S):
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if place and master in sizes:
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        cells.append((name.replace("\\", ""), master, (x, y, x + width, y + height)))

before, after = nets(arguments.start), nets(arguments.final)
touched = [line.strip() for line in open(arguments.touched) if line.strip()]
changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
pins = {}
# The cells on a changed net other than the spare tie nets, which reach the group's unused cells too.
for name in changed:
    if name.startswith("spare_"):
        continue
    for instance in re.findall(r"\( (\S+) \w+ \)", after.get(name, "").split("\n")[0]):
        pins.setdefault(instance.replace("\\", ""), name)

# AREA
# Every new wire and the cells at its ends, with a margin.
segments = [(name, segment) for name in changed for segment in wires(after.get(name, ""))]
if not segments:
    sys.exit("FAIL the ECO changed no wire")
x0 = min(min(s[1], s[3]) for _, s in segments)
y0 = min(min(s[2], s[4]) for _, s in segments)
x1 = max(max(s[1], s[3]) for _, s in segments)
y1 = max(max(s[2], s[4]) for _, s in segments)
margin = 15 * units
area = db.Box(x0 - margin, y0 - margin, x1 + margin, y1 + margin)

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("swf_top")
styles = {
    "cell": (0x505050, 1), "register": (0x3c8cff, 0), "spare": (0xffb000, 0), "other spare": (0x806020, 1),
    "clock": (0xd02020, 0), "Metal2": (0x40c040, 0), "Metal3": (0x40c0ff, 0), "Metal4": (0xff60ff, 0),
    "Metal5": (0xffff60, 0), "moved net": (0xffffff, 0), "label": (0xffffff, 0),
}
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}

for name, master, (cx0, cy0, cx1, cy1) in cells:
    if not db.Box(cx0, cy0, cx1, cy1).overlaps(area) or master.startswith("sg13g2_fill"):
        continue
    kind = ("spare" if name in pins and name.startswith("spare_") else "other spare" if name.startswith("spare_")
            else "register" if name in pins and "cfg_rdata" in name else "cell")
    top.shapes(layers[kind]).insert(db.Box(cx0, cy0, cx1, cy1))

half = 200
for name in after:
    if "+ USE CLOCK" not in after[name]:
        continue
    for layer, sx0, sy0, sx1, sy1 in wires(after[name]):
        box = db.Box(min(sx0, sx1) - half // 2, min(sy0, sy1) - half // 2, max(sx0, sx1) + half // 2, max(sy0, sy1) + half // 2)
        if box.overlaps(area):
            top.shapes(layers["clock"]).insert(box)
for name, (layer, sx0, sy0, sx1, sy1) in segments:
    kind = layer if name in touched and layer in layers else "moved net"
    box = db.Box(min(sx0, sx1) - half, min(sy0, sy1) - half, max(sx0, sx1) + half, max(sy0, sy1) + half)
    top.shapes(layers[kind]).insert(box)

label = 0.018 * area.width()
for name, master, (cx0, cy0, cx1, cy1) in cells:
    if name in pins and (name.startswith("spare_") or "cfg_rdata" in name):
        caption = name.replace("u_cfg.", "").replace("$_DFFE_PP0P_", "")
        top.shapes(layers["label"]).insert(db.Text(caption, db.Trans(db.Point(cx1 + units, cy0))))
captions = ["Release 1.7 ECO: taken spare cells orange, read data registers blue, other spare cells brown,",
            "new wires by layer (Metal2 green, Metal3 blue, Metal4 magenta, Metal5 yellow), clock wires red,",
            "a net that the router moved white; scripts/revision_picture.py"]
for line, caption in enumerate(captions):
    top.shapes(layers["label"]).insert(db.Text(caption, db.Trans(db.Point(area.left, area.top + int((3.2 - 1.4 * line) * label)))))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("default-text-size", str(label / units))
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for kind, (colour, hollow) in styles.items():
    node = lay.LayerProperties()
    node.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
top_edge = area.top + 4 * label
height = int(arguments.width * (top_edge - area.bottom) / area.width())
view.zoom_box(db.DBox(area.left / units, area.bottom / units, area.right / units, top_edge / units))
view.save_image(arguments.out, arguments.width, height)

data = open(arguments.out, "rb").read()
comment = f"Comment\0made by scripts/revision_picture.py from {arguments.final}".encode()
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment))
end_of_header = 8 + 4 + 4 + 13 + 4
open(arguments.out, "wb").write(data[:end_of_header] + chunk + data[end_of_header:])
print(f"wrote {arguments.out}: {len(changed)} changed nets, area {area.width() / units:.0f} x {area.height() / units:.0f} um")
