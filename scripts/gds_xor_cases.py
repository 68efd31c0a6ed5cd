import argparse
import os
import sys

import klayout.db as db

ACTIV, METAL2, VIA1, TOPMETAL1 = 1, 10, 19, 126
DRAWN, FILLER, TEXT = 0, 22, 25


def parse_args():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    move = steps.add_parser("move", help="a copy of a GDS with one shape of the top cell moved")
    move.add_argument("--gds", required=True)
    move.add_argument("--top", required=True)
    move.add_argument("--layer", required=True, help="layer/datatype")
    move.add_argument("--dx", type=float, default=1.0, help="um")
    move.add_argument("--out", required=True)
    small = steps.add_parser("small", help="a small layout and copies of it with shapes or a label moved")
    small.add_argument("--dir", required=True)
    return parser.parse_args()


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def move_one(layout, top, layer, datatype, dx):
    index = layout.find_layer(layer, datatype)
    shape = None if index is None else next(iter(top.shapes(index).each()), None)
    if shape is None:
        sys.exit(f"FAIL {top.name} has no shape on {layer}/{datatype}")
    before = str(shape)
    shape.transform(db.Trans(int(round(dx / layout.dbu)), 0))
    return f"{layer}/{datatype}: {before} -> {shape}"


def move(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {args.gds} has no cell {args.top}")
    layer, datatype = (int(part) for part in args.layer.split("/"))
    print(f"moved by {args.dx} um on {move_one(layout, top, layer, datatype, args.dx)}")
    write(layout, args.out)


def small(args):
    os.makedirs(args.dir, exist_ok=True)

    # BASE
    # Three placed cells, a Metal2 wire with its via in the top cell, Activ fill beside them and a pin label.
    def base():
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("unit")
        cell.shapes(layout.layer(ACTIV, DRAWN)).insert(db.Box(500, 500, 2500, 1500))
        cell.shapes(layout.layer(METAL2, DRAWN)).insert(db.Box(1000, 0, 1200, 4000))
        top = layout.create_cell("swf_top")
        for step in range(3):
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(step * 4000, 0)))
        top.shapes(layout.layer(METAL2, DRAWN)).insert(db.Box(0, 5000, 12000, 5200))
        top.shapes(layout.layer(VIA1, DRAWN)).insert(db.Box(1010, 5010, 1190, 5190))
        fill = top.shapes(layout.layer(ACTIV, FILLER))
        for step in range(4):
            fill.insert(db.Box(step * 3000, 8000, step * 3000 + 2000, 10000))
        top.shapes(layout.layer(TOPMETAL1, TEXT)).insert(db.Text("vdd", db.Trans(6000, 7000)))
        return layout, top

    layout, _ = base()
    write(layout, os.path.join(args.dir, "base.gds"))

    # COPIES
    cases = {"eco": [(METAL2, DRAWN), (VIA1, DRAWN)], "activ_fill": [(ACTIV, FILLER)],
             "label": [(TOPMETAL1, TEXT)]}
    for name, moved in cases.items():
        layout, top = base()
        for layer, datatype in moved:
            print(f"{name}: moved by 1 um on {move_one(layout, top, layer, datatype, 1.0)}")
        write(layout, os.path.join(args.dir, f"{name}.gds"))


def main():
    args = parse_args()
    {"move": move, "small": small}[args.step](args)


if __name__ == "__main__":
    main()
