import argparse
import hashlib
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="reference GDS")
    parser.add_argument("second", help="GDS compared with it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may differ: a layer number (every datatype), layer/datatype, or a name "
                             "from --names (Metal1 for every datatype, Metal1.filler for one)")
    parser.add_argument("--names", help="KLayout layer properties of the kit, for the layers' names")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once, one thread each")
    return parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Set by main before the workers are forked, which then share both layouts.
inputs = {}


def layer_names(path):
    """{(layer, datatype): name} from a layer properties file."""
    names = {}
    if path is None:
        return names
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer names in {path}: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        name = entry.findtext("name")
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def allowed_layers(tokens, names):
    """Layer numbers allowed with every datatype, and single layer/datatype pairs."""
    layers, pairs = set(), set()
    for token in tokens:
        if re.fullmatch(r"\d+", token):
            layers.add(int(token))
        elif re.fullmatch(r"\d+/\d+", token):
            pairs.add(tuple(int(part) for part in token.split("/")))
        else:
            found = [key for key, name in names.items() if name == token or name.split(".")[0] == token]
            if not found:
                fail(f"no layer is named {token}")
            if "." in token:
                pairs.update(found)
            else:
                layers.update(layer for layer, _ in found)
    return layers, pairs


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


# Each worker keeps one store for both layouts, so a layer is compared cell by cell where the hierarchies agree.
def store():
    if "store" not in inputs:
        inputs["store"] = db.DeepShapeStore()
        inputs["store"].threads = 1
    return inputs["store"]


def region(layout, top, index):
    if index is None:
        index = layout.layer()
    return db.Region(top.begin_shapes_rec(index), store())


# Each label becomes a small box that carries its text as a property, and only boxes of the same text cancel.
def labels(layout, top, index):
    if index is None or not any(next(layout.cell(cell).shapes(index).each(db.Shapes.STexts), None)
                                for cell in top.called_cells() + [top.cell_index()]):
        return 0, db.Region()
    texts = db.Texts(top.begin_shapes_rec(index), store())
    return texts.count(), texts.polygons(1, "text")


def compare(key):
    """One layer/datatype in a forked worker: shapes and labels in each file, labels off, XOR area in um2."""
    counts, boxes = [], []
    for layout, top in inputs["files"]:
        index = layout.find_layer(*key)
        shapes = region(layout, top, index)
        count, labelled = labels(layout, top, index)
        counts.append((shapes.count(), count))
        boxes.append((shapes, labelled))
    (first, first_labels), (second, second_labels) = boxes
    xor = first ^ second
    same = db.PropertyConstraint.SamePropertiesConstraint
    labels_off = first_labels.not_(second_labels, same).count() + second_labels.not_(first_labels, same).count()
    if not labels_off:
        labels_off = abs(counts[0][1] - counts[1][1])
    dbu = inputs["files"][0][0].dbu
    return key, counts, labels_off, xor.area() * dbu * dbu, xor.is_empty()


def main():
    args = parse_args()
    started = time.time()
    names = layer_names(args.names)
    allowed, allowed_pairs = allowed_layers(args.allow, names)

    # INPUTS
    files = []
    for path in (args.first, args.second):
        layout, top = read(path, args.top)
        files.append((layout, top))
        print(f"{path}  md5 {md5(path)}  {layout.cells()} cells, top cell {args.top}")
    (first, _), (second, _) = files
    if first.dbu != second.dbu:
        fail(f"the database units differ ({first.dbu} and {second.dbu} um)")
    print(f"layers allowed to differ: {' '.join(args.allow) if args.allow else 'none'}")
    inputs["files"] = files
    keys = sorted({(info.layer, info.datatype) for layout in (first, second)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # LAYERS
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = sorted(pool.imap_unordered(compare, keys))
    print()
    print(f"{'layer':8s} {'name':22s} {'shapes 1':>10s} {'shapes 2':>10s} {'labels 1':>9s} {'labels 2':>9s} "
          f"{'labels off':>10s} {'XOR um2':>12s}  result")
    differing, refused = [], []
    for key, ((first_shapes, first_labels), (second_shapes, second_labels)), labels_off, area, empty in results:
        layer = f"{key[0]}/{key[1]}"
        name = names.get(key, "")
        if empty and not labels_off:
            result = "same"
        elif key[0] in allowed or key in allowed_pairs:
            result = "differs, allowed"
            differing.append(f"{layer} {name}".strip())
        else:
            result = "DIFFERS"
            refused.append(f"{layer} {name}".strip())
        print(f"{layer:8s} {name:22s} {first_shapes:10d} {second_shapes:10d} {first_labels:9d} {second_labels:9d} "
              f"{labels_off:10d} {area:12.3f}  {result}")

    # VERDICT
    print()
    print(f"{len(keys)} layers compared in {time.time() - started:.0f} s")
    if refused:
        print(f"FAIL differs outside the allowed layers: {', '.join(refused)}")
        sys.exit(1)
    if differing:
        print(f"PASS only allowed layers differ: {', '.join(differing)}")
    else:
        print("PASS every layer is the same in both files")


if __name__ == "__main__":
    main()
