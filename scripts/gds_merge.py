import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The technology file names its LEFs and map relative to the DEF's folder, and a DEF read from elsewhere
    # then loses its vias with a warning alone. Every path is given here in full.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.map_file = os.path.abspath(args.map)
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL the DEF has no cell {args.top}")

    # Every placed master needs its drawn layout.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            empty.append(cell.name)
    if empty:
        sys.exit(f"FAIL {len(empty)} masters have no layout, such as {', '.join(sorted(empty)[:5])}")

    vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA_"))
    if not vias:
        sys.exit("FAIL the layout has no vias")

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.delete()

    layout.write(args.out)
    print(f"wrote {args.out}: {layout.cells()} cells, {vias} via cells under {args.top}")


if __name__ == "__main__":
    main()
