#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--session", required=True, help="table written by scripts/study_150.tcl")
parser.add_argument("--def", dest="def_path", required=True, help="the run's final DEF")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()


def fail(message):
    print(f"study_picture: {message}", file=sys.stderr)
    sys.exit(1)


# SESSION
die = None
macros = []
paths = {}
with open(arguments.session) as channel:
    for line in channel:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[2:6]])
        elif fields[0] == "path":
            paths[int(fields[1])] = {"slack": float(fields[3]), "cells": []}
        elif fields[0] == "cell":
            paths[int(fields[1])]["cells"].append((float(fields[4]), float(fields[5])))
if die is None or not macros or not paths:
    fail(f"{arguments.session} lacks the die, the macros or the paths")

# PLACED CELLS
text = open(arguments.def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.find("\nCOMPONENTS")
if start < 0:
    fail(f"{arguments.def_path} has no COMPONENTS section")
section = text[start:text.index("END COMPONENTS", start)]
cells = [(int(x) / units, int(y) / units) for master, x, y in
         re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section)
         if not master.startswith(("sg13g2_fill", "sg13g2_decap", "RM_IHPSG13"))]
if not cells:
    fail(f"{arguments.def_path} places no standard cell")

# DRAWING
# One layout unit is 0.01 um.
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("study")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ("outline", "macros", "cells", "failing", "near", "labels"), 1)}


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


top.shapes(layers["outline"]).insert(box(*die))
for macro in macros:
    top.shapes(layers["macros"]).insert(box(*macro))
for x, y in cells:
    top.shapes(layers["cells"]).insert(box(x - 0.9, y - 0.9, x + 0.9, y + 0.9))
marker = 6.0
for rank in sorted(paths, reverse=True):
    path = paths[rank]
    layer = layers["failing" if path["slack"] < 0 else "near"]
    points = [db.DPoint(x, y) for x, y in path["cells"]]
    top.shapes(layer).insert(db.DPath(points, 3.0))
    for x, y in path["cells"]:
        top.shapes(layer).insert(box(x - marker, y - marker, x + marker, y + marker))
    x, y = path["cells"][-1]
    top.shapes(layers["labels"]).insert(db.DText(str(rank), db.DTrans(db.DVector(x + 10, y + 10))))

view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "30")
view.show_layout(layout, False)
view.clear_layers()
styles = {
    "outline": ("#808080", 1),
    "macros": ("#505050", 0),
    "cells": ("#2c4a63", 0),
    "near": ("#f0b000", 0),
    "failing": ("#ff3030", 0),
    "labels": ("#ffffff", 1),
}
for name, (colour, dither) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = dither
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(box(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
height = int(arguments.width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
view.save_image(arguments.out, arguments.width, height)
print(f"wrote {arguments.out}: {len(cells)} cells, {len(paths)} paths, "
      f"{sum(path['slack'] < 0 for path in paths.values())} of them failing")
