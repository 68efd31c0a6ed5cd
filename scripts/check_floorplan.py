#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MACRO_COUNT = 10
MIN_ROW_WIDTH = 14.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FREE_LAYER = "TopMetal2"
SCAN_CELL = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LOCKUP_CELL = "sg13g2_dllrq_1"
PASS_CELLS = {"sg13g2_buf_": "X", "sg13g2_inv_": "Y", "sg13g2_dlygate": "X"}


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


# LEF SIZES

def read_sizes():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    files = [os.path.join(folder, "sg13g2_stdcell.lef"), os.path.join(folder, f"{MACRO}.lef")]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        raise SystemExit(f"the cell views are missing: {' '.join(missing)}")
    sizes = {}
    for name in files:
        master = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# DEF

def statements(text):
    """Yield the statements of a DEF section, each as a list of words."""
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit(f"{path} has no die area")
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, count_y))
    design["rows"] = rows

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x, y, orient = int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5]
        components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    design["components"] = components

    pins = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = {"net": words[words.index("NET") + 1] if "NET" in words else None, "layers": [], "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            if word in ("PLACED", "FIXED"):
                pin["x"], pin["y"] = int(words[index + 2]) / scale, int(words[index + 3]) / scale
        pins[words[1]] = pin
    design["pins"] = pins

    nets = {}
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        nets[words[1]] = members
    design["nets"] = nets
    design["special_layers"] = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", section(text, "SPECIALNETS")))
    return design


# SETTINGS

def read_settings(folder):
    text = ""
    for name in sorted(glob.glob(os.path.join(folder, "*.tcl"))):
        text += open(name).read() + "\n"
    return text


def read_pin_file(path):
    groups = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) == 3 and words[0] in ("south", "west", "north", "east"):
            groups.append((words[0], []))
        elif len(words) == 1 and groups:
            groups[-1][1].append(words[0])
        else:
            raise SystemExit(f"{path}:{number}: line not understood")
    return groups


# CHECKS

def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 3.78)


def macros_of(design, sizes):
    found = []
    for name, component in design["components"].items():
        if component["master"] == MACRO:
            width, height = sizes[MACRO]
            found.append((name, component, (component["x"], component["y"], component["x"] + width, component["y"] + height)))
    return found


def check_outline(design, failures):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if width <= height:
        failures.add(f"outline: the long edge is not south ({width:.1f} x {height:.1f} um)")
    elif abs(width / height - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        failures.add(f"outline: {width:.1f} x {height:.1f} um is not 2:1")
    return width, height


def check_utilization(floorplan, placed, sizes, settings, failures):
    # The core is sized for the cells as placed after routing, which the flow keeps as a frozen area. The placed
    # design, ahead of the clock trees and hold repair, must not fill more than that.
    core = core_box(floorplan)
    if core is None:
        failures.add("utilization: the floorplan has no rows")
        return 0.0, 0.0
    frozen = re.search(r"^set placed_cell_area ([0-9.]+)", settings, re.M)
    target = re.search(r"^set utilization ([0-9.]+)", settings, re.M)
    if not frozen or not target:
        failures.add("utilization: the flow sets no frozen cell area or utilization")
        return 0.0, 0.0
    if abs(float(target.group(1)) - UTILIZATION) > 1e-9:
        failures.add(f"utilization: the flow aims at {target.group(1)}, not {UTILIZATION}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    for name, component in placed["components"].items():
        if component["master"] not in sizes:
            failures.add(f"utilization: {name} is a {component['master']}, which the kit's LEF lacks")
            continue
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[component["master"]]
        if component["master"] == MACRO:
            macro_area += width * height
        else:
            cell_area += width * height
    frozen_utilization = (float(frozen.group(1)) + macro_area) / core_area
    placed_utilization = (cell_area + macro_area) / core_area
    if abs(frozen_utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.add(f"utilization: {100 * frozen_utilization:.2f}% for the frozen cell area, against "
                     f"{100 * UTILIZATION:.0f}%")
    if placed_utilization > UTILIZATION + UTILIZATION_TOLERANCE:
        failures.add(f"utilization: {100 * placed_utilization:.2f}% already at placement, against "
                     f"{100 * UTILIZATION:.0f}%")
    return frozen_utilization, placed_utilization


def check_macros(design, sizes, settings, failures):
    core = core_box(design)
    macros = macros_of(design, sizes)
    match = re.search(r"^set corridor ([0-9.]+)", settings, re.M)
    if not match:
        failures.add("macros: the floorplan settings give no corridor")
        return macros
    corridor = float(match.group(1))
    if len(macros) != MACRO_COUNT:
        failures.add(f"macros: {len(macros)} found, {MACRO_COUNT} planned")
    columns = {"west": [], "east": []}
    for name, component, box in macros:
        if component["orient"] != "N":
            failures.add(f"macros: {name} is turned to {component['orient']}, so its pins do not face down")
        if component["status"] not in ("FIXED", "FIRM"):
            failures.add(f"macros: {name} is not fixed")
        if core and (box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3 or box[1] < core[1] - 1e-3 or box[3] > core[3] + 1e-3):
            failures.add(f"macros: {name} lies outside the core")
        if core and abs(box[0] - core[0] - corridor) < 1e-3:
            columns["west"].append((box[1], name))
        elif core and abs(core[2] - box[2] - corridor) < 1e-3:
            columns["east"].append((box[1], name))
        else:
            failures.add(f"macros: {name} stands in neither column")
    for index, (name, _, box) in enumerate(macros):
        for other, _, other_box in macros[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                failures.add(f"macros: {name} and {other} overlap")
    for side, ports in (("west", {"0", "1"}), ("east", {"2", "3"})):
        stack = [name for _, name in sorted(columns[side], reverse=True)]
        if len(stack) != 5:
            failures.add(f"macros: the {side} column holds {len(stack)} macros, not five")
            continue
        if "lookup" not in stack[0]:
            failures.add(f"macros: a table way must top the {side} column, not {stack[0]}")
        for name in stack[1:]:
            match = re.search(r"egress\D*([0-3])\b", name)
            if not match or match.group(1) not in ports:
                failures.add(f"macros: {name} does not belong in the {side} column")
    return macros


def check_keepouts(design, sizes, settings, failures, macros):
    match = re.search(r"^set halo ([0-9.]+)", settings, re.M)
    if not match:
        failures.add("keep-out: the flow sets no halo")
        return
    halo = float(match.group(1))
    for row in design["rows"]:
        width = row[2] - row[0]
        if width < MIN_ROW_WIDTH:
            failures.add(f"keep-out: a row of {width:.2f} um at y {row[1]:.2f} is under {MIN_ROW_WIDTH} um")
        for name, _, box in macros:
            if row[0] < box[2] + halo - 1e-3 and box[0] - halo + 1e-3 < row[2] and row[1] < box[3] + halo - 1e-3 and box[1] - halo + 1e-3 < row[1] + 3.78:
                failures.add(f"keep-out: a row at y {row[1]:.2f} reaches into the halo of {name}")
    for name, component in design["components"].items():
        if component["master"] == MACRO or component["x"] is None or component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        for macro, _, box in macros:
            if (component["x"] < box[2] + halo - 1e-3 and box[0] - halo + 1e-3 < component["x"] + width
                    and component["y"] < box[3] + halo - 1e-3 and box[1] - halo + 1e-3 < component["y"] + height):
                failures.add(f"keep-out: {name} stands within {halo} um of {macro}")
                break


def check_pins(design, pin_file, failures, macros):
    x0, y0, x1, y1 = design["die"]
    lowest_west = min((box[1] for _, _, box in macros if abs(box[0] - min(b[0] for _, _, b in macros)) < 1e-3), default=None)
    listed = set()
    for edge, names in read_pin_file(pin_file):
        previous = None
        for name in names:
            listed.add(name)
            pin = design["pins"].get(name)
            if pin is None or "x" not in pin:
                failures.add(f"pins: {name} is missing or unplaced")
                continue
            for layer in pin["layers"]:
                if layer not in SIGNAL_LAYERS:
                    failures.add(f"pins: {name} is on {layer}")
            if edge == "south":
                on_edge, along = pin["y"] - y0 < 2.0, pin["x"]
            elif edge == "west":
                on_edge, along = pin["x"] - x0 < 2.0, pin["y"]
                if lowest_west is not None and pin["y"] >= lowest_west:
                    failures.add(f"pins: {name} is not below the west macro column")
            elif edge == "north":
                on_edge, along = y1 - pin["y"] < 2.0, pin["x"]
            else:
                on_edge, along = x1 - pin["x"] < 2.0, pin["y"]
            if not on_edge:
                failures.add(f"pins: {name} is not on the {edge} edge")
            if previous is not None and along <= previous:
                failures.add(f"pins: {name} breaks the order of the pin file")
            previous = along
    for name, pin in design["pins"].items():
        if not pin["special"] and name not in listed:
            failures.add(f"pins: {name} is not in the pin file")


def check_layers(design, settings, failures):
    ranges = re.findall(r"set_routing_layers\s+(.*)", settings)
    if not ranges:
        failures.add("layers: the flow sets no routing layers")
    for line in ranges:
        for low, high in re.findall(r"-(?:signal|clock)\s+(\S+)-(\S+)", line):
            if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
                failures.add(f"layers: routing from {low} to {high} leaves {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    if FREE_LAYER in design["special_layers"]:
        failures.add(f"layers: the grid uses {FREE_LAYER}, which is left to the chip")


def check_scan(design, count, failures):
    components = design["components"]
    for name, component in components.items():
        if PLAIN_FLOP.match(component["master"]):
            failures.add(f"scan: {name} is a plain flop")
    loads = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            net_of[(instance, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def successors(net, seen):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = components.get(instance, {}).get("master", "")
            if SCAN_CELL.match(master) and pin == "SCD":
                found.append(("flop", instance))
            elif master == LOCKUP_CELL and pin == "D":
                found.append(("lockup", instance))
            elif pin == "A" and any(master.startswith(prefix) for prefix in PASS_CELLS):
                output = next(PASS_CELLS[prefix] for prefix in PASS_CELLS if master.startswith(prefix))
                following = net_of.get((instance, output))
                if following and following not in seen:
                    seen.add(following)
                    found += successors(following, seen)
        return found

    chained = set()
    lengths = []
    for k in range(count):
        start = port_net.get(f"scan_in[{k}]")
        if not start:
            failures.add(f"scan: scan_in[{k}] has no net")
            continue
        net, length = start, 0
        while True:
            steps = successors(net, {net})
            if len(steps) != 1:
                failures.add(f"scan: chain {k} {'ends' if not steps else 'branches'} after {length} flops")
                break
            kind, name = steps[0]
            if kind == "port":
                if name != f"scan_out[{k}]":
                    failures.add(f"scan: chain {k} ends at {name}")
                break
            if name in chained:
                failures.add(f"scan: {name} stands in two chains")
                break
            chained.add(name)
            if kind == "flop":
                length += 1
            net = net_of.get((name, "Q"))
            if not net:
                failures.add(f"scan: the output of {name} drives nothing")
                break
        lengths.append(length)
    # The spare flops wait, tied, for a metal-only fix and stay off the chains.
    flops = [name for name, component in components.items() if SCAN_CELL.match(component["master"])]
    spares = [name for name in flops if name.startswith("spare_")]
    for name in spares:
        if name in chained:
            failures.add(f"scan: the spare flop {name} stands in a chain")
    missing = [name for name in flops if name not in chained and name not in spares]
    if missing:
        failures.add(f"scan: {len(missing)} flops are on no chain, such as {missing[0]}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Holds a floorplan and a placed design to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before scan and placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--pins", required=True, help="the pin order file")
    parser.add_argument("--settings", required=True, help="folder of the flow's scripts")
    parser.add_argument("--chains", type=int, required=True, help="number of scan chains")
    arguments = parser.parse_args()

    sizes = read_sizes()
    settings = read_settings(arguments.settings)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    failures = Failures()

    width, height = check_outline(placed, failures)
    frozen_utilization, placed_utilization = check_utilization(floorplan, placed, sizes, settings, failures)
    macros = check_macros(placed, sizes, settings, failures)
    check_keepouts(placed, sizes, settings, failures, macros)
    check_pins(placed, arguments.pins, failures, macros)
    check_layers(placed, settings, failures)
    lengths = check_scan(placed, arguments.chains, failures)

    print(f"outline {width:.2f} x {height:.2f} um, utilization {100 * frozen_utilization:.2f}% for the frozen cell area, "
          f"{100 * placed_utilization:.2f}% at placement")
    print(f"macros {len(macros)}, scan chains {len(lengths)} of {' '.join(str(length) for length in lengths)} flops")
    for text in failures.items:
        print(f"FAIL {text}")
    print("floorplan and scan targets: " + ("FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
