import argparse
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

# LAYERS
DRAWN, PIN, MASK, FILLER, NOFILL, SLIT = 0, 2, 20, 22, 23, 24
ACTIV, GATPOLY, CONT, NWELL, NBULAY, PWELL, TRANS, NO_METAL_FILL = 1, 5, 6, 31, 32, 46, 26, 160
PWELL_BLOCK = 21
METALS = {"Metal1": (8, "x"), "Metal2": (10, "y"), "Metal3": (30, "x"), "Metal4": (50, "y"), "Metal5": (67, "x")}
TOPMETAL1, TOPMETAL2 = 126, 134

CELL_LIBRARY = "sg13g2_"
FILLER_CELL = re.compile(r"sg13g2_(fill|decap)_\d+$")
CLOCK_NAME = re.compile(r"clk|clock|trunk|cts|sram_clock", re.I)

# RULES
# SG13G2 Layout Rules Rev. 0.4, sections 3.1, 5.6, 5.9 and 5.16 to 5.25; lengths in um, densities as fractions.
GRID = 0.005
RULES = {
    "AFil.a": 5.0, "AFil.a1": 1.0, "AFil.b": 0.42, "AFil.c": 1.1, "AFil.c1": 0.42, "AFil.d": 1.0, "AFil.e": 1.0,
    "AFil.i": 1.5,
    "MFil.a1": 1.0, "MFil.a2": 5.0, "MFil.b": 0.42, "MFil.c": 0.42, "MFil.d": 1.0,
    "TM1Fil.a": 5.0, "TM1Fil.a1": 10.0, "TM1Fil.b": 3.0, "TM1Fil.c": 3.0, "TM1Fil.d": 4.9,
    "AFil.g": 0.35, "AFil.g1": 0.55, "AFil.g2": 0.25, "AFil.g3": 0.65, "GFil.g": 0.15,
    "M1.j": 0.35, "M1.k": 0.60, "Mn.j": 0.35, "Mn.k": 0.60, "MFil.h": 0.25, "MFil.k": 0.75,
    "TM1.c": 0.25, "TM1.d": 0.70, "TM2.c": 0.25, "TM2.d": 0.70,
}
WINDOW, WINDOW_STEP = 800.0, 400.0

# FILL PATTERNS
# Metal tiles lie with their long side along the layer's routing direction, so that they fit between parallel wires.
METAL_TILES = [(5.0, 2.0), (5.0, 1.0), (2.0, 2.0), (2.0, 1.0), (1.0, 1.0)]
METAL_GAP = 0.6
TOPMETAL_TILES = [(10.0, 10.0), (5.0, 10.0), (5.0, 5.0)]
TOPMETAL_GAP = 3.0
# Active fill can only go into the bands outside every cell (die margin and macro halos, 6 to 18 um wide), so the
# tiles come in many shapes to use the width of each band.
ACTIV_TILES = [(5.0, 5.0), (5.0, 4.0), (4.0, 5.0), (5.0, 3.0), (3.0, 5.0), (5.0, 2.0), (2.0, 5.0), (3.0, 3.0),
               (5.0, 1.0), (1.0, 5.0), (2.0, 2.0), (1.0, 1.0)]
ACTIV_GAP = 0.6

# Fill keeps this far from signal wires, and farther from clock wires, since the nets were timed without fill and
# the clock trees' skew sets the hold slack. Supply wires get the rule's spacing alone.
SIGNAL_SPACE = 0.6
CLOCK_SPACE = 2.0

# Set by main before the workers are forked, which then share it.
design = {}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the same layout as DEF, for the nets")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="layers worked on at once, one thread each")
    return parser.parse_args()


def check_patterns():
    problems = []
    for tiles, low, high, what in ((METAL_TILES, "MFil.a1", "MFil.a2", "metal"),
                                   (TOPMETAL_TILES, "TM1Fil.a", "TM1Fil.a1", "TopMetal1"),
                                   (ACTIV_TILES, "AFil.a1", "AFil.a", "Activ")):
        for width, height in tiles:
            if not RULES[low] <= min(width, height) <= max(width, height) <= RULES[high]:
                problems.append(f"{what} tile {width} x {height} breaks {low} or {high}")
    for gap, rule in ((METAL_GAP, "MFil.b"), (TOPMETAL_GAP, "TM1Fil.b"), (ACTIV_GAP, "AFil.b"),
                      (SIGNAL_SPACE, "MFil.c"), (CLOCK_SPACE, "MFil.c")):
        if gap < RULES[rule]:
            problems.append(f"a space of {gap} um breaks {rule}")
    if problems:
        sys.exit("FAIL " + "; ".join(problems))


def um(value):
    return int(round(value / design["dbu"]))


def net_classes(def_file):
    """Supply nets (SPECIALNETS) and clock nets (USE CLOCK, or a clock's name) of the DEF."""
    supply, clock = set(), set()
    section, net = None, None
    with open(def_file) as file:
        for line in file:
            if line.startswith("SPECIALNETS"):
                section = supply
            elif line.startswith("NETS"):
                section = clock
            elif line.startswith("END "):
                section = None
            elif section is not None:
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1].replace("\\", "")
                    if section is supply or CLOCK_NAME.search(net):
                        section.add(net)
                if section is clock and "USE" in words[:-1] and words[words.index("USE") + 1] == "CLOCK":
                    clock.add(net)
    return supply, clock


def routed_wires(def_file, lef, map_file):
    """Signal and clock wires and pins of the DEF, by GDS layer: {layer: (signal region, clock region)}."""
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef)]
    config.map_file = os.path.abspath(map_file)
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    for part in ("cell_outlines", "placement_blockages", "regions", "obstructions", "blockages", "fills",
                 "special_routing"):
        setattr(config, f"produce_{part}", False)
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()[0]

    supply, clock = net_classes(def_file)
    wires = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype not in (DRAWN, PIN):
            continue
        signal, clocked = wires.setdefault(info.layer, (db.Region(), db.Region()))
        for shape in top.shapes(index).each():
            net = str(shape.property("net") or "").replace("\\", "")
            if net and net not in supply:
                (clocked if net in clock else signal).insert(shape.polygon)
    return wires, len(clock)


def shapes(layer, datatype, skip=(), near=None):
    layout, top = design["layout"], design["top"]
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    found = top.begin_shapes_rec(index)
    if skip:
        found.unselect_cells(list(skip))
    if near is not None:
        found.region = near
    return db.Region(found)


def ring(region, distance):
    """The band within distance of the region's edges, on both sides."""
    return region.sized(distance) - region.sized(-distance)


def inside_die(margin):
    return db.Region(design["die"]).sized(-um(margin))


def place(region, tiles, gap, direction):
    """Tiles placed into the region, largest first.

    Each tile claims its box grown by half the gap, and no two claims overlap, also across separate polygons of the
    region and across passes. A tile whose claim reached over a thin gap of the region is dropped at the end.
    """
    layout = db.Layout()
    layout.dbu = design["dbu"]
    scratch = layout.create_cell("scratch")
    layer = layout.layer(1, 0)
    half = um(gap / 2)
    left = region.sized(half)
    for width, height in tiles:
        if direction == "y":
            width, height = height, width
        tile = layout.create_cell(f"tile_{width}x{height}")
        box = db.Box(0, 0, um(width), um(height))
        tile.shapes(layer).insert(box)
        parts, untouched = db.Region(), db.Region()
        left.fill(scratch, tile.cell_index(), box.enlarged(half, half), db.Vector(um(width + gap), 0),
                  db.Vector(0, um(height + gap)), None, parts, db.Vector(0, 0), untouched)
        left = parts + untouched
    scratch.flatten(True)
    placed = db.Region(scratch.shapes(layer))
    return placed.not_interacting(placed - region)


# LAYER FILLS

def fill_activ():
    # No device layer may lie over a cell, so the fill stays outside every cell outline. The device layers are read
    # near those bands only, which keeps the SRAM arrays out of the boolean work.
    free = design["free"]
    near = free.sized(um(2.0))
    blocked = ((shapes(ACTIV, DRAWN, near=near) + shapes(ACTIV, MASK, near=near)).sized(um(RULES["AFil.c1"]))
               + (shapes(GATPOLY, DRAWN, near=near) + shapes(CONT, DRAWN, near=near)).sized(um(RULES["AFil.c"]))
               + ring((shapes(NWELL, DRAWN, near=near) + shapes(NBULAY, DRAWN, near=near)).merged(),
                      um(RULES["AFil.d"]))
               + ring(shapes(PWELL, PWELL_BLOCK, near=near).merged(), um(RULES["AFil.i"]))
               + shapes(TRANS, DRAWN).sized(um(RULES["AFil.e"]))
               + shapes(ACTIV, NOFILL))
    allowed = (free & inside_die(RULES["AFil.c"])) - blocked
    return place(allowed, ACTIV_TILES, ACTIV_GAP, "x")


def fill_metal(name):
    layer, direction = METALS[name]
    macros, macro_cells = design["macros"], design["macro_cells"]
    drawn = shapes(layer, DRAWN, skip=macro_cells) + shapes(layer, PIN, skip=macro_cells)
    signal, clocked = design["wires"].get(layer, (db.Region(), db.Region()))
    blocked = (drawn.sized(um(RULES["MFil.c"]))
               + signal.sized(um(SIGNAL_SPACE))
               + clocked.sized(um(CLOCK_SPACE))
               + shapes(NO_METAL_FILL, DRAWN)
               + shapes(TRANS, DRAWN).sized(um(RULES["MFil.d"]))
               + shapes(layer, NOFILL)
               + shapes(layer, SLIT))
    # A macro is left alone on each layer that it draws, with the spacing of signal wires to its pins.
    if layer in design["macro_layers"]:
        blocked += macros.sized(um(SIGNAL_SPACE))
    # Metal1 fill goes over filler cells and outside the cells only. Over logic it would load pins and inner nodes
    # that the library characterized without it.
    if name == "Metal1":
        blocked += design["logic"].sized(um(SIGNAL_SPACE))
    return place(inside_die(SIGNAL_SPACE) - blocked, METAL_TILES, METAL_GAP, direction)


def fill_topmetal1():
    blocked = ((shapes(TOPMETAL1, DRAWN) + shapes(TOPMETAL1, PIN)).sized(um(RULES["TM1Fil.c"]))
               + shapes(NO_METAL_FILL, DRAWN)
               + shapes(TRANS, DRAWN).sized(um(RULES["TM1Fil.d"]))
               + shapes(TOPMETAL1, NOFILL)
               + shapes(TOPMETAL1, SLIT))
    return place(inside_die(RULES["TM1Fil.c"]) - blocked, TOPMETAL_TILES, TOPMETAL_GAP, "y")


# DENSITY

def windows(die):
    """The deck's windows: a grid from the lower left corner, and a column and a row flush with the far edges."""
    size, step = um(WINDOW), um(WINDOW_STEP)

    def starts(low, high):
        found = list(range(low, max(high - size, low) + 1, step))
        if found[-1] + size < high:
            found.append(high - size)
        return found

    return [db.Box(x, y, x + size, y + size) & die for x in starts(die.left, die.right)
            for y in starts(die.bottom, die.top)]


def density(layers, fill):
    """Global density and the lowest and highest window, without and with the fill. Fill keeps its spacing to
    every drawn shape, so the two add up."""
    layout, top, die = design["layout"], design["top"], design["die"]
    store = db.DeepShapeStore()
    store.threads = 1
    # Deep and flat regions don't add up, so the sum starts from an empty layer in the store.
    material = db.Region(top.begin_shapes_rec(layout.layer()), store)
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            material += db.Region(top.begin_shapes_rec(index), store)
    slits = layout.find_layer(layers[0][0], SLIT)
    if slits is not None:
        material -= db.Region(top.begin_shapes_rec(slits), store)
    fill = fill & db.Region(die)
    drawn = [material.area(window) for window in windows(die)]
    total = material.area()
    figures = []
    for added in (db.Region(), fill):
        shares = [(area + added.area(window)) / window.area() for area, window in zip(drawn, windows(die))]
        figures.append(((total + added.area()) / die.area(), min(shares), max(shares)))
    return figures


LAYERS = {
    # name: (fill, layers counted, global minimum and maximum, window minimum and maximum)
    "Activ": (fill_activ, [(ACTIV, DRAWN), (ACTIV, MASK)], "AFil.g", "AFil.g1", "AFil.g2", "AFil.g3"),
    "GatPoly": (None, [(GATPOLY, DRAWN)], "GFil.g", None, None, None),
    "Metal1": (lambda: fill_metal("Metal1"), [(8, DRAWN)], "M1.j", "M1.k", "MFil.h", "MFil.k"),
    **{name: (lambda name=name: fill_metal(name), [(layer, DRAWN)], "Mn.j", "Mn.k", "MFil.h", "MFil.k")
       for name, (layer, _) in METALS.items() if name != "Metal1"},
    "TopMetal1": (fill_topmetal1, [(TOPMETAL1, DRAWN)], "TM1.c", "TM1.d", None, None),
    "TopMetal2": (None, [(TOPMETAL2, DRAWN)], "TM2.c", "TM2.d", None, None),
}


def work(name):
    """One layer in a forked worker: its fill as box tuples, its density figures and the time taken."""
    started = time.time()
    make, layers = LAYERS[name][:2]
    fill = make() if make else db.Region()
    figures = density(layers, fill)
    boxes = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in fill.each())]
    return name, boxes, figures, time.time() - started


def main():
    args = parse_args()
    started = time.time()
    check_patterns()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL the GDS has no cell {args.top}")
    for layer in (ACTIV, GATPOLY, TOPMETAL1, TOPMETAL2, *(layer for layer, _ in METALS.values())):
        index = layout.find_layer(layer, FILLER)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            sys.exit(f"FAIL the GDS already holds fill on {layer}/{FILLER}")

    # OUTLINES
    die = top.bbox()
    macros, logic, fillers = db.Region(), db.Region(), db.Region()
    macro_cells = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if not name.startswith(CELL_LIBRARY):
            macros.insert(instance.bbox())
            macro_cells.add(instance.cell_index)
        elif FILLER_CELL.match(name):
            fillers.insert(instance.bbox())
        else:
            logic.insert(instance.bbox())
    macro_layers = {layout.get_info(index).layer for index in layout.layer_indexes()
                    if any(not layout.cell(cell).bbox(index).empty() for cell in macro_cells)}
    free = db.Region(die) - macros - logic - fillers
    free.merge()
    dbu = layout.dbu
    print(f"outlines: {macros.count()} macros ({macros.area() * dbu * dbu:.0f} um2), logic cells "
          f"{logic.merged().area() * dbu * dbu:.0f} um2, filler cells {fillers.merged().area() * dbu * dbu:.0f} um2, "
          f"outside every cell {free.area() * dbu * dbu:.0f} um2")

    wires, clock_nets = routed_wires(args.def_file, args.lef, args.map)
    print(f"nets: {clock_nets} clock nets kept {CLOCK_SPACE} um from fill, other signals {SIGNAL_SPACE} um")
    design.update(layout=layout, top=top, dbu=dbu, die=die, macros=macros.merged(), macro_cells=macro_cells,
                  macro_layers=macro_layers, logic=logic.merged(), free=free, wires=wires)

    # FILL AND FIGURES
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = {name: rest for name, *rest in pool.imap_unordered(work, LAYERS)}

    # RESULTS
    print(f"{'layer':10s} {'fill um2':>10s} {'tiles':>7s} {'global %':>15s} {'lowest window %':>17s} "
          f"{'highest window %':>17s} {'time s':>7s}")
    misses, total, grid = [], 0, um(GRID)
    for name, (make, layers, low, high, window_low, window_high) in LAYERS.items():
        boxes, figures, seconds = results[name]
        if any(value % grid for box in boxes for value in box):
            misses.append(f"{name} fill off the {GRID} um grid")
        if boxes:
            top.shapes(layout.layer(layers[0][0], FILLER)).insert(db.Region([db.Box(*box) for box in boxes]))
        area = sum((right - left) * (upper - lower) for left, lower, right, upper in boxes) * dbu * dbu
        total += len(boxes)
        columns = " ".join(f"{before * 100:6.2f} > {after * 100:6.2f}" for before, after in zip(*figures))
        print(f"{name:10s} {area:10.0f} {len(boxes):7d}  {columns}  {seconds:7.0f}")
        if name == "TopMetal2":
            if figures[1][0] > 0:
                misses.append("TopMetal2 holds shapes of the block, and it is the chip's layer")
            continue
        share, lowest, highest = figures[1]
        for figure, rule, below in ((share, low, True), (share, high, False), (lowest, window_low, True),
                                    (highest, window_high, False)):
            if rule and (figure < RULES[rule] if below else figure > RULES[rule]):
                misses.append(f"{name} {figure * 100:.2f}% against {rule} {RULES[rule] * 100:.0f}%")
    print("TopMetal2 carries no fill: it is the chip's layer, and TM2.c fails on the block alone")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    verdict = ("FAIL " + "; ".join(misses)) if misses else "density met on every filled layer"
    print(f"fill: {total} tiles into {args.top}, {len(LAYERS) - 2} layers, {time.time() - started:.0f} s; {verdict}")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
