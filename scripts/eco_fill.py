import argparse
import multiprocessing
import sys
import time

import klayout.db as db

import fill_gds as fill

# LAYERS
# A metal-only ECO takes new masks for these alone. Every other layer keeps the shapes and the fill of the base.
VIAS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}
CHANGED = {layer for layer, _ in fill.METALS.values()} | set(VIAS.values())
KEPT_FILL = [name for name, (make, layers, *_) in fill.LAYERS.items()
             if make is not None and layers[0][0] not in CHANGED]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged layout of the ECO")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF, for the nets")
    parser.add_argument("--base", required=True, help="filled GDS of the release that the ECO starts from")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="layers worked on at once, one thread each")
    return parser.parse_args()


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"FAIL {path} has no cell {top_name}")
    return layout, top


def base_fill(path, top_name, dbu):
    """Fill shapes of the base's top cell on every layer that the ECO keeps, by layer number."""
    layout, top = read(path, top_name)
    if layout.dbu != dbu:
        sys.exit(f"FAIL {path} has a database unit of {layout.dbu} um, the ECO's GDS {dbu} um")
    kept = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == fill.FILLER and info.layer not in CHANGED and not top.shapes(index).is_empty():
            kept[info.layer] = db.Shapes()
            kept[info.layer].insert(top.shapes(index))
    for name in KEPT_FILL:
        if fill.LAYERS[name][1][0][0] not in kept:
            sys.exit(f"FAIL {path} holds no {name} fill to keep")
    return kept


def outlines(layout, top):
    """Macros and logic cells, as fill_gds.py sorts the instances, for the metal fill."""
    macros, logic = db.Region(), db.Region()
    macro_cells = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if not name.startswith(fill.CELL_LIBRARY):
            macros.insert(instance.bbox())
            macro_cells.add(instance.cell_index)
        elif not fill.FILLER_CELL.match(name):
            logic.insert(instance.bbox())
    macro_layers = {layout.get_info(index).layer for index in layout.layer_indexes()
                    if any(not layout.cell(cell).bbox(index).empty() for cell in macro_cells)}
    return macros.merged(), macro_cells, macro_layers, logic.merged()


def work(name):
    """Metal layers are filled anew. Every other layer is measured with the base's fill, or with none."""
    if name in fill.METALS:
        return fill.work(name)
    started = time.time()
    layers = fill.LAYERS[name][1]
    kept = db.Region(fill.design["kept"].get(layers[0][0], db.Shapes()))
    figures = fill.density(layers, kept)
    boxes = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in kept.each())]
    return name, boxes, figures, time.time() - started


def misses(name, figures):
    if name == "TopMetal2":
        return ["TopMetal2 holds shapes of the block, and it is the chip's layer"] if figures[1][0] > 0 else []
    low, high, window_low, window_high = fill.LAYERS[name][2:]
    share, lowest, highest = figures[1]
    found = []
    for figure, rule, below in ((share, low, True), (share, high, False), (lowest, window_low, True),
                                (highest, window_high, False)):
        if rule and (figure < fill.RULES[rule] if below else figure > fill.RULES[rule]):
            found.append(f"{name} {figure * 100:.2f}% against {rule} {fill.RULES[rule] * 100:.0f}%")
    return found


def main():
    args = parse_args()
    started = time.time()
    fill.check_patterns()

    # INPUTS
    layout, top = read(args.gds, args.top)
    for layer in {layers[0][0] for _, layers, *_ in fill.LAYERS.values()}:
        index = layout.find_layer(layer, fill.FILLER)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            sys.exit(f"FAIL {args.gds} already holds fill on {layer}/{fill.FILLER}")
    dbu = layout.dbu
    kept = base_fill(args.base, args.top, dbu)
    print(f"kept from {args.base}: " + ", ".join(f"{kept[layer].size()} tiles on {layer}/{fill.FILLER}"
                                                 for layer in sorted(kept)))

    macros, macro_cells, macro_layers, logic = outlines(layout, top)
    print(f"outlines: {macros.count()} macros ({macros.area() * dbu * dbu:.0f} um2), logic cells "
          f"{logic.area() * dbu * dbu:.0f} um2")
    wires, clock_nets = fill.routed_wires(args.def_file, args.lef, args.map)
    print(f"nets: {clock_nets} clock nets kept {fill.CLOCK_SPACE} um from fill, other signals {fill.SIGNAL_SPACE} um")
    fill.design.update(layout=layout, top=top, dbu=dbu, die=top.bbox(), macros=macros, macro_cells=macro_cells,
                       macro_layers=macro_layers, logic=logic, wires=wires, kept=kept)

    # FILL AND FIGURES
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = {name: rest for name, *rest in pool.imap_unordered(work, fill.LAYERS)}

    # RESULTS
    print(f"{'layer':10s} {'fill um2':>10s} {'tiles':>7s} {'global %':>15s} {'lowest window %':>17s} "
          f"{'highest window %':>17s} {'time s':>7s}  fill")
    found, total, grid = [], 0, fill.um(fill.GRID)
    for name, (make, layers, *_) in fill.LAYERS.items():
        boxes, figures, seconds = results[name]
        layer = layers[0][0]
        if any(value % grid for box in boxes for value in box):
            found.append(f"{name} fill off the {fill.GRID} um grid")
        # Layers go in in the order of fill_gds.py, so a refill against unchanged wires repeats its file byte for byte.
        if layer in kept:
            top.shapes(layout.layer(layer, fill.FILLER)).insert(kept[layer])
            source = "kept"
        elif boxes:
            top.shapes(layout.layer(layer, fill.FILLER)).insert(db.Region([db.Box(*box) for box in boxes]))
            source = "new"
        else:
            source = "none"
        area = sum((right - left) * (upper - lower) for left, lower, right, upper in boxes) * dbu * dbu
        total += len(boxes)
        columns = " ".join(f"{before * 100:6.2f} > {after * 100:6.2f}" for before, after in zip(*figures))
        print(f"{name:10s} {area:10.0f} {len(boxes):7d}  {columns}  {seconds:7.0f}  {source}")
        found += misses(name, figures)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    verdict = ("FAIL " + "; ".join(found)) if found else "density met on every filled layer"
    print(f"fill: {total} tiles into {args.top}, metal filled anew, {len(kept)} layers kept, "
          f"{time.time() - started:.0f} s; {verdict}")
    if found:
        sys.exit(1)


if __name__ == "__main__":
    main()
