#!/usr/bin/env python3
import argparse
import re
import sys

RATIO_LINES = ("ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")


# TECHNOLOGY

def read_tech(path):
    """Default wire widths, the cumulative metal ratio without a diode and the diode area that lifts it."""
    widths = {}
    ratios = []
    diode_areas = []
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and layer and words[1:] == [layer]:
            layer = None
        elif layer and words[0] == "WIDTH" and len(words) == 2:
            widths[layer] = float(words[1])
        elif layer and words[0] == "ANTENNACUMAREARATIO" and layer.startswith(("Metal", "TopMetal")):
            ratios.append(float(words[1]))
        elif layer and words[0] == "ANTENNACUMDIFFAREARATIO" and words[1] == "PWL":
            points = [float(value) for value in re.findall(r"-?[\d.]+", line)]
            pairs = list(zip(points[0::2], points[1::2]))
            lifted = [area for area, ratio in pairs if ratio > pairs[0][1]]
            if lifted:
                diode_areas.append(lifted[0])
    if not ratios or not diode_areas:
        raise SystemExit(f"FAIL tech: {path} gives no cumulative antenna ratio")
    return widths, min(ratios), max(diode_areas)


# CELLS

def read_cells(paths):
    """{(master, pin): [gate area, diffusion area]} from the cells' LEF."""
    areas = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
                areas.setdefault((master, pin), [0.0, 0.0])
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                slot = 0 if words[0] == "ANTENNAGATEAREA" else 1
                areas[(master, pin)][slot] = max(areas[(master, pin)][slot], float(words[1]))
    return areas


# DEF

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def wire_area(routing, widths, rule_widths, scale):
    """Metal area of a net's wiring in um2: each segment with half a width beyond its ends, via pads left out."""
    area = 0.0
    for piece in re.split(r"\+ ROUTED|\bNEW\b", routing)[1:]:
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        width = widths.get(layer, 0.0) if "TAPER" in words else rule_widths.get(layer, widths.get(layer, 0.0))
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece.split("RECT")[0])
        last = None
        for x, y in points:
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            if last:
                length = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
                area += (length + width) * width
            last = point
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", piece):
            x1, y1, x2, y2 = (int(value) / scale for value in rect)
            area += abs(x2 - x1) * abs(y2 - y1)
    return area


def read_def(path, widths):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    masters = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]
    rules = {}
    for rule in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NONDEFAULTRULES"), re.S | re.M):
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2)):
            rules.setdefault(rule.group(1), {})[layer] = int(width) / scale
    pins = {}
    for statement in section(text, "NETS").split(";"):
        if "( PIN " not in statement:
            continue
        head, _, routing = statement.partition("+ ROUTED")
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        metal = wire_area("+ ROUTED" + routing, widths, rules.get(rule.group(1), {}) if rule else {}, scale)
        loads = [(name.replace("\\", ""), pin) for name, pin in connections if name != "PIN"]
        for name, pin in connections:
            if name == "PIN":
                pins[pin.replace("\\", "")] = (loads, metal)
    return masters, pins


# ABSTRACT

def pin_blocks(text):
    return list(re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M))


def first_value(body, key):
    match = re.search(rf"^\s*{key} (\S+)(?: LAYER (\S+))?", body, re.M)
    return (float(match.group(1)), match.group(2)) if match else (None, None)


def rewrite(body, gate, diffusion, layer):
    """The pin's body with gate and diffusion areas of its own, and the ratios scaled to that gate area."""
    old_gate, _ = first_value(body, "ANTENNAGATEAREA")
    kept = []
    for line in body.splitlines(keepends=True):
        key = line.split()[0] if line.split() else ""
        if key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
            continue
        if key in RATIO_LINES:
            # The router's ratios rest on its own gate area, so they are scaled to the one found here.
            if not old_gate or not gate:
                continue
            words = line.split()
            words[1] = f"{float(words[1]) * old_gate / gate:.6f}"
            line = line[: len(line) - len(line.lstrip())] + " ".join(words) + "\n"
        kept.append(line)
    at = next(index for index, line in enumerate(kept) if line.strip().startswith("PORT"))
    added = []
    if diffusion > 0:
        added.append(f"    ANTENNADIFFAREA {diffusion:.6f} LAYER {layer} ;\n")
    if gate > 0:
        added.append("    ANTENNAMODEL OXIDE1 ;\n")
        added.append(f"    ANTENNAGATEAREA {gate:.6f} LAYER {layer} ;\n")
    ratios = [index for index, line in enumerate(kept) if line.split() and line.split()[0] in RATIO_LINES]
    at = ratios[0] if ratios else at
    return "".join(kept[:at] + added + kept[at:]), old_gate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    widths, ratio, diode_area = read_tech(args.tech)
    cells = read_cells(args.lef)
    masters, nets = read_def(args.def_path, widths)
    text = open(args.abstract).read()

    failures = []
    rows = []
    output = []
    position = 0
    for block in pin_blocks(text):
        name, body = block.group(1), block.group(2)
        output.append(text[position:block.start(2)])
        position = block.end(2)
        if "USE SIGNAL" not in body:
            output.append(body)
            continue
        if name not in nets:
            failures.append(f"FAIL pins: {name} is in the abstract and not in {args.def_path}")
            output.append(body)
            continue
        loads, metal = nets[name]
        gate = diffusion = 0.0
        for instance, pin in loads:
            master = masters.get(instance)
            if (master, pin) not in cells:
                failures.append(f"FAIL cells: {master or instance} pin {pin} on {name} has no LEF view")
                continue
            gate += cells[(master, pin)][0]
            diffusion += cells[(master, pin)][1]
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        layer = (first_value(body, "ANTENNAGATEAREA")[1] or first_value(body, "ANTENNADIFFAREA")[1]
                 or re.search(r"PORT\s+LAYER (\S+) ;", body).group(1))
        body, old_gate = rewrite(body, gate, diffusion, layer)
        output.append(body)
        rows.append((name, direction, layer, gate, diffusion, metal, old_gate))
    output.append(text[position:])

    if not rows:
        failures.append(f"FAIL pins: {args.abstract} has no signal pin")
    if failures:
        print("\n".join(failures))
        sys.exit(1)

    # RULE
    # An input whose net reaches no diode is held to the plain ratio, and the block's own wire counts against it.
    bare = [row for row in rows if row[1] == "input" and row[3] > 0 and row[4] < diode_area]
    budgets = [(ratio * row[3] - row[5], row[0]) for row in bare]
    changed = [row for row in rows if row[6] is not None and abs(row[6] - row[3]) > 1e-4]

    bare_names = {row[0] for row in bare}
    with open(args.table, "w") as table:
        table.write(f"{'pin':<20} {'dir':<6} {'layer':<7} {'gate_um2':>9} {'diff_um2':>9} {'metal_um2':>10} "
                    f"{'router_gate':>11} {'top_metal_um2':>13}\n")
        for name, direction, layer, gate, diffusion, metal, old_gate in rows:
            budget = f"{ratio * gate - metal:.2f}" if name in bare_names else "-"
            router = f"{old_gate:.4f}" if old_gate is not None else "-"
            table.write(f"{name:<20} {direction:<6} {layer:<7} {gate:9.4f} {diffusion:9.4f} {metal:10.3f} "
                        f"{router:>11} {budget:>13}\n")
    open(args.out, "w").write("".join(output))

    smallest = min(bare, key=lambda row: row[3])
    print(f"pins: {len(rows)} signal pins, {len(bare)} inputs without a diode, "
          f"{sum(1 for row in rows if row[3] == 0 and row[1] == 'input')} inputs that reach no gate")
    print(f"gate: smallest {smallest[3]:.4f} um2 on {smallest[0]}, largest block wire on a bare input "
          f"{max(row[5] for row in bare):.2f} um2")
    print(f"rule: ratio {ratio:g} without a diode of {diode_area:g} um2 or more, "
          f"top metal at most {min(budgets)[0]:.2f} um2 ({min(budgets)[1]})")
    print(f"router: {len(changed)} pins had another gate area in the written abstract")


if __name__ == "__main__":
    main()
