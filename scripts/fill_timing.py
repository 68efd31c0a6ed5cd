"""Timing effect of the metal fill of the final GDS.

Sign-off extracts the DEF, which holds no fill, so the fill's capacitance is estimated here from the filled GDS and the
kit's extraction rules, added to copies of the sign-off run's SPEF files, and the layout is timed again.

  caps   every routed signal net of the DEF against the fill tiles of the filled GDS: the capacitance that the fill adds
         beside the wire on its own layer and over and under it on the next layers, by net (tab-separated, fF)
  spef   a copy of one SPEF with each net's added capacitance as a grounded capacitor at its driver
  table  the slack of the timing sessions without and with fill, beside the sign-off run's, as reStructuredText

Every step fails on input that it cannot read in full: a GDS without fill, a rules table that is missing, a net that
the SPEF lacks, a timing session without its figures, or a baseline that differs from the sign-off run's slack.
"""

import argparse
import bisect
import json
import os
import re
import sys

# LAYERS
# GDS layer of each routing layer, and its number in the extraction rules (Metal1 is 1, TopMetal1 is 6).
LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]
DRAWN, PIN, FILLER = 0, 2, 22
# Lateral coupling is counted out to the widest spacing in the rules' tables.
REACH_UM = 2.52


def fail(message):
    print(f"fill_timing: {message}", file=sys.stderr)
    sys.exit(1)


# EXTRACTION RULES
def read_rules(path):
    """{(metal, kind, other): (width, [(distance, total capacitance per um in pF)])} for OVER and UNDER tables."""
    tables = {}
    header = re.compile(r"^Metal (\d+) (OVER|UNDER) (\d+)$")
    dist = re.compile(r"^DIST count (\d+) width ([0-9.eE+-]+)$")
    key, width, rows, count = None, None, None, 0
    with open(path) as file:
        for line in file:
            line = line.strip()
            match = header.match(line)
            if match:
                key = (int(match.group(1)), match.group(2), int(match.group(3)))
                continue
            match = dist.match(line)
            if match and key is not None:
                count, width, rows = int(match.group(1)), float(match.group(2)), []
                continue
            if line == "END DIST":
                if key is not None and rows is not None:
                    if len(rows) != count:
                        fail(f"{path}: table {key} has {len(rows)} rows, not {count}")
                    if rows:
                        tables[key] = (width, rows)
                key, rows = None, None
                continue
            if key is not None and rows is not None:
                words = line.split()
                if len(words) != 4:
                    fail(f"{path}: unparsed row in table {key}: {line}")
                rows.append((float(words[0]), float(words[2])))
    return tables


def table(tables, metal, kind, other):
    if (metal, kind, other) not in tables:
        fail(f"the rules have no table Metal {metal} {kind} {other}")
    return tables[(metal, kind, other)]


def at(rows, distance):
    """Total capacitance per um at a spacing, linear between the rows and held at the table's ends."""
    distances = [row[0] for row in rows]
    if distance <= distances[0]:
        return rows[0][1]
    if distance >= distances[-1]:
        return rows[-1][1]
    i = bisect.bisect_right(distances, distance)
    (d0, c0), (d1, c1) = rows[i - 1], rows[i]
    return c0 + (c1 - c0) * (distance - d0) / (d1 - d0)


def coefficients(tables):
    """Per metal: lateral(distance) in fF per um of facing edge, and fF per um2 of fill below and above."""
    found = {}
    for index, (name, _) in enumerate(LAYERS, start=1):
        width, alone = table(tables, index, "OVER", 0)
        isolated = at(alone, REACH_UM)
        entry = {"lateral": (lambda d, rows=alone, iso=isolated: 0.5 * (at(rows, d) - iso) * 1000.0)}
        if index > 1:
            _, over = table(tables, index, "OVER", index - 1)
            entry["below"] = (at(over, REACH_UM) - isolated) / width * 1000.0
        if index < len(LAYERS):
            _, under = table(tables, index, "UNDER", index + 1)
            entry["above"] = (at(under, REACH_UM) - isolated) / width * 1000.0
        found[name] = entry
    return found


# GEOMETRY
def supply_nets(def_file):
    nets, inside = set(), False
    with open(def_file) as file:
        for line in file:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                nets.add(line.split()[1].replace("\\", ""))
    if not nets:
        fail(f"{def_file} has no supply net")
    return nets


def caps(args):
    import klayout.db as db

    coeff = coefficients(read_rules(args.rules))

    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(args.lef)]
    config.map_file = os.path.abspath(args.map)
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    for part in ("cell_outlines", "placement_blockages", "regions", "obstructions", "blockages", "fills",
                 "special_routing"):
        setattr(config, f"produce_{part}", False)
    wires = db.Layout()
    wires.read(args.def_file, options)
    wires_top = wires.top_cells()[0]
    supply = supply_nets(args.def_file)

    filled = db.Layout()
    filled.read(args.gds)
    tops = [cell for cell in filled.top_cells() if cell.name == args.top]
    if not tops:
        fail(f"{args.gds} has no top cell {args.top}")
    filled_top = tops[0]
    if abs(filled.dbu - wires.dbu) > 1e-12:
        fail(f"the GDS's unit {filled.dbu} differs from the DEF's {wires.dbu}")
    dbu = wires.dbu

    def fill_of(number):
        index = filled.find_layer(number, FILLER)
        region = db.Region() if index is None else db.Region(filled_top.shapes(index))
        return region

    def wires_of(number):
        region = db.Region()
        region.enable_properties()
        for datatype in (DRAWN, PIN):
            index = wires.find_layer(number, datatype)
            if index is None:
                continue
            for shape in wires_top.shapes(index).each():
                net = str(shape.property("net") or "").replace("\\", "")
                if net and net not in supply:
                    region.insert(db.PolygonWithProperties(shape.polygon, {"net": net}))
        region.merge()
        return region

    fills = {name: fill_of(number) for name, number in LAYERS}
    empty = [name for name, region in fills.items() if region.is_empty() and name != "Metal1"]
    if empty:
        fail(f"{args.gds} holds no fill on {', '.join(empty)} (datatype {FILLER})")

    added = {}
    lengths = {}

    def add(net, part, value):
        added.setdefault(net, {"lateral": 0.0, "below": 0.0, "above": 0.0})[part] += value

    names = [name for name, _ in LAYERS]
    for position, (name, number) in enumerate(LAYERS):
        region = wires_of(number)
        if region.is_empty():
            print(f"{name}: no signal wire")
            continue
        for polygon in region.each():
            net = polygon.properties()["net"]
            lengths[net] = lengths.get(net, 0.0) + polygon.perimeter() * dbu / 2.0
        pairs = region.separation_check(fills[name], int(round(REACH_UM / dbu)), False, db.Metrics.Projection,
                                        None, None, None, True, db.Region.NoOppositeFilter, db.Region.NoRectFilter,
                                        False, db.Region.NoPropertyConstraint)
        lateral = 0.0
        for pair in pairs.each():
            value = pair.first.length() * dbu * coeff[name]["lateral"](pair.distance() * dbu)
            add(pair.properties()["net"], "lateral", value)
            lateral += value
        total = {"lateral": lateral}
        for part, step in (("below", -1), ("above", 1)):
            if part not in coeff[name]:
                continue
            other = fills[names[position + step]]
            overlap = region.and_(other, db.Region.NoPropertyConstraint)
            sum_part = 0.0
            for polygon in overlap.each():
                value = polygon.area() * dbu * dbu * coeff[name][part]
                add(polygon.properties()["net"], part, value)
                sum_part += value
            total[part] = sum_part
        print(f"{name}: {region.count()} wire shapes, {fills[name].count()} fill tiles; added "
              + ", ".join(f"{part} {value:.1f} fF" for part, value in total.items()))

    if not added:
        fail("no net gains any capacitance from the fill")
    with open(args.out, "w") as out:
        out.write("net\tlateral_ff\tbelow_ff\tabove_ff\ttotal_ff\n")
        for net in sorted(added):
            part = added[net]
            out.write(f"{net}\t{part['lateral']:.5f}\t{part['below']:.5f}\t{part['above']:.5f}\t"
                      f"{sum(part.values()):.5f}\n")
    total = sum(sum(part.values()) for part in added.values())
    print(f"caps: {len(added)} nets gain {total / 1000.0:.3f} pF in all; written to {args.out}")


# SPEF
def spef(args):
    gains = {}
    with open(args.caps) as file:
        header = file.readline().split("\t")
        if header[0] != "net" or header[-1].strip() != "total_ff":
            fail(f"{args.caps} is not a table of added capacitance")
        for line in file:
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                fail(f"{args.caps}: unparsed line: {line.strip()}")
            gains[words[0]] = float(words[-1])

    unit = None
    names = {}
    seen = set()
    out = open(args.out, "w")
    net, section, lines, last_cap = None, None, [], 0

    def flush():
        nonlocal net, lines
        if net is None:
            return
        name = names.get(net[0], net[0]).replace("\\", "")
        gain = gains.get(name)
        if gain is not None:
            seen.add(name)
            driver = None
            for line in lines:
                words = line.split()
                if words[:1] == ["*I"] and len(words) >= 3 and words[2] == "O":
                    driver = words[1]
                elif words[:1] == ["*P"] and len(words) >= 3 and words[2] == "I":
                    driver = words[1]
            if driver is None:
                fail(f"net {name} has no driver in the SPEF")
            value = gain / 1000.0 / unit
            index = None
            for position, line in enumerate(lines):
                if line.startswith("*CAP"):
                    index = position
            if index is None:
                fail(f"net {name} has no *CAP section")
            count = 0
            position = index + 1
            while position < len(lines) and lines[position].split()[:1] and lines[position].split()[0].isdigit():
                count = max(count, int(lines[position].split()[0]))
                position += 1
            lines.insert(position, f"{count + 1} {driver} {value:.6g}\n")
            first = lines[0].split()
            lines[0] = f"{first[0]} {first[1]} {float(first[2]) + value:.6g}\n"
        out.writelines(lines)
        net, lines = None, []

    with open(args.spef) as file:
        in_map = False
        for line in file:
            if net is not None:
                lines.append(line)
                if line.startswith("*END"):
                    flush()
                continue
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if scale is None:
                    fail(f"unparsed unit: {line.strip()}")
                unit = float(words[1]) * scale
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                if unit is None:
                    fail(f"{args.spef} has no *C_UNIT before its nets")
                net = (line.split()[1],)
                lines = [line]
                continue
            elif in_map and line.startswith("*"):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
            out.write(line)
    out.close()
    missing = sorted(set(gains) - seen - set(args.unread))
    if missing:
        fail(f"{len(missing)} nets with added capacitance are not in {args.spef}, such as {missing[:3]}")
    left = sorted(set(gains) - seen)
    print(f"spef: {len(seen)} nets patched, unit {unit} pF; written to {args.out}")
    if left:
        print(f"spef: not in the SPEF, as unread inputs with no load: {' '.join(left)}")


# TABLE
def read_session(path):
    figures = {}
    if not os.path.exists(path):
        fail(f"the timing session wrote no {path}")
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 2:
                fail(f"{path}: unparsed line: {line.strip()}")
            figures[words[0]] = float(words[1])
    for key in ("setup", "hold"):
        if key not in figures:
            fail(f"{path} has no {key} slack")
    return figures


def signoff_slack(report):
    """The sign-off run's worst slack of each side, by mode and corner, from its report."""
    with open(report) as file:
        checks = json.load(file)["checks"]
    if "slack" not in checks:
        fail(f"{report} has no slack check")
    side = {"setup": "setup", "recovery": "setup", "output_setup": "setup",
            "hold": "hold", "removal": "hold", "output_hold": "hold"}
    found = {}
    for item in checks["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in side:
            continue
        value = float(item["text"].split()[0])
        key = (mode, corner, side[kind])
        found[key] = min(found.get(key, value), value)
    return found


def md5(path):
    import hashlib
    if not os.path.exists(path):
        return "not found"
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table_rst(args):
    caps_total, nets, parts = 0.0, 0, {"lateral": 0.0, "below": 0.0, "above": 0.0}
    largest = ("", 0.0)
    with open(args.caps) as file:
        file.readline()
        for line in file:
            name, lateral, below, above, total = line.rstrip("\n").split("\t")
            nets += 1
            caps_total += float(total)
            for part, value in zip(("lateral", "below", "above"), (lateral, below, above)):
                parts[part] += float(value)
            if float(total) > largest[1]:
                largest = (name, float(total))
    reference = signoff_slack(args.report)
    rows = []
    worst = {"setup": [None, None, None], "hold": [None, None, None]}
    for mode in args.modes:
        for corner in args.corners:
            base = read_session(os.path.join(args.dir, f"{mode}_{corner}_base.txt"))
            fill = read_session(os.path.join(args.dir, f"{mode}_{corner}_fill.txt"))
            for side in ("setup", "hold"):
                key = (mode, corner, side)
                if key not in reference:
                    fail(f"the sign-off report has no {side} slack in {mode} at {corner}")
                if abs(base[side] - reference[key]) > args.tolerance:
                    fail(f"{side} slack without fill in {mode} at {corner} is {base[side]:.4f} ns, the sign-off "
                         f"run's {reference[key]:.4f} ns: the session does not time the layout as sign-off does")
                rows.append((mode, corner, side, reference[key], base[side], fill[side]))
                entry = worst[side]
                if entry[0] is None or fill[side] < entry[2]:
                    worst[side] = [f"{mode}, {corner}", reference[key], fill[side]]
    lines = [
        ".. Generated by scripts/fill_timing.py (make fill-timing); do not edit by hand.",
        "",
        args.title,
        "=" * len(args.title),
        "",
        f"Layout: ``{args.def_name}`` (MD5 {md5(args.def_name)}) and ``{args.gds_name}`` (MD5 {md5(args.gds_name)}); "
        f"sign-off run: {args.run_name}.",
        "",
        f"{nets} signal nets gain {caps_total / 1000.0:.3f} pF from the fill: {parts['lateral'] / 1000.0:.3f} pF "
        f"beside their wires, {parts['below'] / 1000.0:.3f} pF from fill of the layer below and "
        f"{parts['above'] / 1000.0:.3f} pF from fill of the layer above, at the typical extraction's values. The "
        f"largest gain is {largest[1]:.2f} fF on ``{largest[0]}``.",
        "",
        "=======  ===============  =====  ================  ==============  ===========  ==========",
        "Mode     Corner           Side   Sign-off (ns)     No fill (ns)    Fill (ns)    Change (ps)",
        "=======  ===============  =====  ================  ==============  ===========  ==========",
    ]
    for mode, corner, side, ref, base, fill in rows:
        lines.append(f"{mode:<7}  {corner:<15}  {side:<5}  {ref:<16.4f}  {base:<14.4f}  {fill:<11.4f}  "
                     f"{(fill - base) * 1000.0:+.1f}")
    lines.append("=======  ===============  =====  ================  ==============  ===========  ==========")
    lines.append("")
    for side in ("setup", "hold"):
        where, _, fill = worst[side]
        signed = min(row[3] for row in rows if row[2] == side)
        lines.append(f"Worst {side} slack: {signed:.4f} ns at sign-off, {fill:.4f} ns with the fill's capacitance "
                     f"({where}).")
        lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines[7:]))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("caps")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--gds", required=True, help="the filled GDS")
    step.add_argument("--top", default="swf_top")
    step.add_argument("--lef", required=True, help="technology LEF")
    step.add_argument("--map", required=True, help="the platform's DEF to GDS layer map")
    step.add_argument("--rules", required=True, help="the extraction rules that sign-off uses")
    step.add_argument("--out", required=True)
    step = sub.add_parser("spef")
    step.add_argument("--caps", required=True)
    step.add_argument("--spef", required=True)
    step.add_argument("--unread", nargs="*", default=[], help="input ports that nothing reads, so the SPEF lacks")
    step.add_argument("--out", required=True)
    step = sub.add_parser("table")
    step.add_argument("--caps", required=True)
    step.add_argument("--dir", required=True, help="folder of the timing sessions' figures")
    step.add_argument("--report", required=True, help="the sign-off run's report.json")
    step.add_argument("--modes", nargs="+", required=True)
    step.add_argument("--corners", nargs="+", required=True)
    step.add_argument("--tolerance", type=float, default=0.001, help="ns between the baseline and sign-off")
    step.add_argument("--def-name", required=True)
    step.add_argument("--gds-name", required=True)
    step.add_argument("--run-name", required=True)
    step.add_argument("--title", default="Timing effect of the fill")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    {"caps": caps, "spef": spef, "table": table_rst}[args.step](args)


if __name__ == "__main__":
    main()
