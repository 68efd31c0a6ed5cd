#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)*-?\d+(?:\.\d+)?)\s+(?:([\^v])\s+)?(\S.*)$")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
TOLERANCE = 0.0006
KINDS = {"max": ("setup", "recovery"), "min": ("hold", "removal")}

INTERFACES = [
    ("rx0 line", re.compile(r"^rx0_")),
    ("rx1 line", re.compile(r"^rx1_")),
    ("rx2 line", re.compile(r"^rx2_")),
    ("tx0 line", re.compile(r"^tx0_")),
    ("tx1 line", re.compile(r"^tx1_")),
    ("tx2 line", re.compile(r"^tx2_")),
    ("host_in stream", re.compile(r"^host_in_")),
    ("host_out stream", re.compile(r"^host_out_")),
    ("cfg AXI4-Lite", re.compile(r"^cfg_")),
    ("cycle_start", re.compile(r"^cycle_start$")),
    ("scan", re.compile(r"^scan_")),
    ("resets", re.compile(r"^rst_")),
]


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as channel:
        return channel.read().splitlines()


# PATH REPORTS

class Path:
    def __init__(self, source, number):
        self.source = source
        self.line = number
        self.start = self.start_text = self.end = self.end_text = None
        self.group = self.type = None
        self.rows = []
        self.slack = None
        self.state = None

    @property
    def check(self):
        text = self.end_text or ""
        # A reset input under a max or min delay ends on a recovery or removal check too, which only the library's
        # line of the path names.
        library = " ".join(description for _, _, description in self.rows)
        if "recovery check" in text or "library recovery time" in library:
            return "recovery"
        if "removal check" in text or "library removal time" in library:
            return "removal"
        if self.group == "path delay":
            return "max delay" if self.type == "max" else "min delay"
        if "output port" in text:
            return "output setup" if self.type == "max" else "output hold"
        return "setup" if self.type == "max" else "hold"


def split_point(text):
    match = re.match(r"^(\S+)(?:\s+\((.*)\))?\s*$", text.strip())
    if not match:
        return None, None
    return match.group(1), match.group(2)


def parse_report(path):
    lines = read_lines(path)
    paths = []
    current = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("Startpoint:"):
            if current is not None and current.slack is None:
                fail(f"{path}:{current.line}: the path has no slack line")
            current = Path(path, index + 1)
            paths.append(current)
            current.start, current.start_text = split_point(line[len("Startpoint:"):])
            if current.start_text is None and index + 1 < len(lines) and lines[index + 1].lstrip().startswith("("):
                index += 1
                current.start_text = lines[index].strip()[1:-1]
            index += 1
            if index >= len(lines) or not lines[index].startswith("Endpoint:"):
                fail(f"{path}:{index + 1}: no Endpoint line after the Startpoint")
            current.end, current.end_text = split_point(lines[index][len("Endpoint:"):])
            if current.end_text is None and index + 1 < len(lines) and lines[index + 1].lstrip().startswith("("):
                index += 1
                current.end_text = lines[index].strip()[1:-1]
            for field, attribute in (("Path Group:", "group"), ("Path Type:", "type")):
                index += 1
                if index >= len(lines) or not lines[index].startswith(field):
                    fail(f"{path}:{index + 1}: expected '{field}' in the path header")
                setattr(current, attribute, lines[index][len(field):].strip())
            if not current.start or not current.end or current.start_text is None or current.end_text is None:
                fail(f"{path}:{current.line}: the path header cannot be parsed")
            if current.type not in KINDS:
                fail(f"{path}:{index + 1}: path type '{current.type}' is neither max nor min")
        elif current is not None and current.slack is None:
            slack = SLACK.match(line)
            if slack:
                current.slack = float(slack.group(1))
                current.state = slack.group(2)
            else:
                row = ROW.match(line)
                if row:
                    values = [float(value) for value in NUMBER.findall(row.group(1))]
                    current.rows.append((values, row.group(2) or "", row.group(3).strip()))
        index += 1
    if current is not None and current.slack is None:
        fail(f"{path}:{current.line}: the path has no slack line")
    for item in paths:
        if not any(description == "data arrival time" for _, _, description in item.rows):
            fail(f"{item.source}:{item.line}: the path has no data arrival time")
    return paths


# Keeps the clock edges, the clock pins of both ends, the first and last data pins, the adjustments and the sums.
def excerpt(path):
    arrival = next(index for index, (_, _, text) in enumerate(path.rows) if text == "data arrival time")
    kept = []

    def row_text(values, edge, text):
        delay = f"{values[-2]:9.4f}" if len(values) >= 2 else " " * 9
        return f"{delay} {values[-1]:9.4f} {edge or ' '} {text}"

    def of(point, text):
        return text.startswith(point + "/") or text.startswith(point + " (")

    launch = path.rows[:arrival]
    data = [index for index, (_, _, text) in enumerate(launch) if of(path.start, text)]
    first = data[-1] if data else None
    for index, (values, edge, text) in enumerate(launch):
        if text.startswith("clock ") or "external delay" in text or index in data:
            kept.append(row_text(values, edge, text))
        elif index == len(launch) - 1:
            between = len(launch) - 1 - (first + 1 if first is not None else len(launch) - 1)
            if between > 0:
                kept.append(" " * 22 + f"({between} cells)")
            kept.append(row_text(values, edge, text))
    kept.append(row_text(*path.rows[arrival]))
    for values, edge, text in path.rows[arrival + 1:]:
        if text in ("data arrival time",) or text.startswith("---"):
            continue
        if (text.startswith("clock ") or of(path.end, text) or text.startswith("library ")
                or "external delay" in text or "required time" in text or "time borrowed" in text
                or "max_delay" in text or "min_delay" in text):
            kept.append(row_text(values, edge, text))
    seen = set()
    unique = []
    for line in kept:
        if line.endswith("data required time"):
            if "required" in seen:
                continue
            seen.add("required")
        unique.append(line)
    unique.append(f"{'':9} {path.slack:9.4f}   slack ({path.state})")
    return unique


# ENDPOINT SLACKS

def read_facts(path):
    slacks = []
    ports = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in KINDS:
                fail(f"{path}:{number}: slack line not understood")
            try:
                value = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
            slacks.append({"side": fields[1], "role": fields[2], "port_end": fields[3] == "1", "slack": value,
                           "end": fields[5], "start": fields[6]})
        elif fields[0] == "port":
            if len(fields) < 6:
                fail(f"{path}:{number}: port line not understood")
            ports[fields[1]] = {"direction": fields[2], "constant": fields[4] == "1", "clock": fields[5] == "1"}
    if not slacks:
        fail(f"{path} holds no endpoint slacks")
    if not ports:
        fail(f"{path} lists no ports")
    return slacks, ports


def interface_of(port):
    for name, pattern in INTERFACES:
        if pattern.match(re.sub(r"\[\d+\]$", "", port)):
            return name
    return "other ports"


def budgets(slacks, ports):
    worst = {}
    for item in slacks:
        check = "setup" if item["side"] == "max" else "hold"
        if item["role"] in ("recovery", "removal"):
            continue
        if item["start"] in ports and ports[item["start"]]["direction"] == "input" and not ports[item["start"]]["clock"]:
            key = (interface_of(item["start"]), "in", check)
            if key not in worst or item["slack"] < worst[key][0]:
                worst[key] = (item["slack"], item["start"], item["end"])
        if item["port_end"] and item["end"] in ports:
            key = (interface_of(item["end"]), "out", check)
            if key not in worst or item["slack"] < worst[key][0]:
                worst[key] = (item["slack"], item["start"], item["end"])
    return worst


# RUN LAYOUT

def expected_scenes(report):
    try:
        with open(report) as channel:
            data = json.load(channel)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report}: {error}")
    items = data.get("checks", {}).get("slack", {}).get("items")
    if not items:
        fail(f"{report} has no items for the slack check")
    scenes = set()
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) == 3 and parts[0] in ("setup", "hold"):
            scenes.add((parts[1], parts[2]))
    if not scenes:
        fail(f"{report} names no mode and corner for setup or hold")
    return sorted(scenes)


def role_of(corner):
    for role in ("slow", "typ", "fast"):
        if corner.startswith(role):
            return role
    fail(f"corner {corner} is neither slow, typical nor fast by its name")


CORNER_ORDER = {"slow": 0, "typ": 1, "fast": 2}


def fmt(value):
    return f"{value:.3f}"


def table(headers, rows):
    widths = [max([len(str(header))] + [len(str(row[index])) for row in rows]) for index, header in enumerate(headers)]
    align = ["<"] * 2 + [">"] * (len(headers) - 2)
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{str(cell):{align[min(index, len(align) - 1)]}{widths[index]}}"
                         for index, cell in enumerate(cells)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def title(text, underline):
    return [text, underline * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description="Writes the worst paths and port budgets of a sign-off run.")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--run", default=None, help="name of the run that built the layout")
    parser.add_argument("--out", required=True, help="record to write")
    arguments = parser.parse_args()

    folder = arguments.signoff
    scenes = expected_scenes(os.path.join(folder, "report.json"))
    modes = sorted({mode for mode, _ in scenes})
    corners = {mode: sorted((corner for scene_mode, corner in scenes if scene_mode == mode),
                            key=lambda corner: CORNER_ORDER[role_of(corner)]) for mode in modes}

    data = {}
    for mode, corner in scenes:
        base = os.path.join(folder, "timing", mode, corner)
        reports = {side: parse_report(os.path.join(base, f"{name}.rpt")) for side, name in (("max", "setup"), ("min", "hold"))}
        slacks, ports = read_facts(os.path.join(base, "sta.tsv"))
        check_agreement(base, reports, slacks)
        data[(mode, corner)] = {"reports": reports, "slacks": slacks, "ports": ports}

    for mode in modes:
        roles = [role_of(corner) for corner in corners[mode]]
        if roles.count("slow") != 1 or roles.count("fast") != 1:
            fail(f"mode {mode} needs exactly one slow and one fast corner, it has {', '.join(corners[mode])}")

    write_record(arguments, folder, modes, corners, data)


# The reports hold the worst paths of each group, and the endpoint list every endpoint, so the worst of each check
# must agree between them.
def check_agreement(base, reports, slacks):
    for side, roles in KINDS.items():
        for role in roles:
            listed = [item["slack"] for item in slacks if item["side"] == side and
                      (item["role"] == role if role in ("recovery", "removal") else item["role"] not in ("recovery", "removal"))]
            reported = [path.slack for path in reports[side] if
                        (path.check == role if role in ("recovery", "removal") else path.check not in ("recovery", "removal"))]
            if listed and not reported and role not in ("recovery", "removal"):
                fail(f"{base}: the endpoint list has {role} checks, but the path report shows none")
            if reported and not listed:
                fail(f"{base}: the path report shows {role} paths that the endpoint list lacks")
            if not listed:
                continue
            # A recovery check from a reset input falls in the max delay group, whose five reported paths may all
            # be data paths, so for these checks the report may only hold a worse path than the list, never a better.
            if role in ("recovery", "removal"):
                if min(reported) < min(listed) - TOLERANCE:
                    fail(f"{base}: worst {role} is {min(reported):.4f} ns in the path report and {min(listed):.4f} "
                         "ns in the endpoint list")
            elif abs(min(listed) - min(reported)) > TOLERANCE:
                fail(f"{base}: worst {role} is {min(reported):.4f} ns in the path report and {min(listed):.4f} ns "
                     "in the endpoint list")


def worst_by_group(paths, checks):
    worst = collections.OrderedDict()
    for path in paths:
        if path.check not in checks:
            continue
        if path.group not in worst or path.slack < worst[path.group].slack:
            worst[path.group] = path
    return worst


def worst_of(paths, checks):
    chosen = [path for path in paths if path.check in checks]
    return min(chosen, key=lambda path: path.slack) if chosen else None


def write_record(arguments, folder, modes, corners, data):
    relative = os.path.relpath(os.path.abspath(folder))
    run = f" (run {arguments.run})" if arguments.run else ""
    lines = [f"Written by scripts/worst_paths.py from {relative}{run}.", ""]
    lines += title("Worst paths and port budgets", "=")
    lines += [f"The figures come from the timing reports of the sign-off run in {relative}, which time the routed "
              "layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of "
              "each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.", ""]

    # SUMMARY
    rows = []
    excerpts = []
    for mode in modes:
        slow = next(corner for corner in corners[mode] if role_of(corner) == "slow")
        fast = next(corner for corner in corners[mode] if role_of(corner) == "fast")
        wanted = [("setup", slow, "max", ("setup", "output setup", "max delay"), True),
                  ("hold", fast, "min", ("hold", "output hold", "min delay"), False),
                  ("recovery", fast, "max", ("recovery",), False),
                  ("removal", fast, "min", ("removal",), False),
                  ("recovery", slow, "max", ("recovery",), False),
                  ("removal", slow, "min", ("removal",), False)]
        for label, corner, side, checks, per_group in wanted:
            paths = data[(mode, corner)]["reports"][side]
            if label in ("recovery", "removal"):
                listed = [item for item in data[(mode, corner)]["slacks"] if item["side"] == side and item["role"] == label]
                if not listed:
                    rows.append([mode, corner, label, "-", "no such endpoint in the list", "", ""])
                    continue
                worst = min(listed, key=lambda item: item["slack"])
                path = worst_of(paths, checks)
                if path and abs(path.slack - worst["slack"]) <= TOLERANCE:
                    rows.append([mode, corner, label, path.group, fmt(path.slack), path.start, path.end])
                    excerpts.append((mode, corner, label, path))
                else:
                    rows.append([mode, corner, label, "(list)", fmt(worst["slack"]), worst["start"],
                                 re.sub(r"/[^/]+$", "", worst["end"])])
                continue
            if per_group:
                chosen = list(worst_by_group(paths, checks).values())
            else:
                path = worst_of(paths, checks)
                chosen = [path] if path else []
            if not chosen:
                rows.append([mode, corner, label, "-", "no such path in the reports", "", ""])
                continue
            for path in chosen:
                rows.append([mode, corner, label, path.group, fmt(path.slack), path.start, path.end])
                excerpts.append((mode, corner, label, path))
            if label == "hold":
                for group, path in worst_by_group(paths, checks).items():
                    if path is not chosen[0]:
                        rows.append([mode, corner, "hold", group, fmt(path.slack), path.start, path.end])
    lines += title("Summary", "-")
    lines += ["Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of "
              "the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under "
              "a max or min delay, and ``asynchronous`` the recovery and removal checks. Recovery and removal come "
              "from the endpoint lists, and a row of group ``(list)`` has no path in the reports, which hold five "
              "paths a group.", ""]
    lines += table(["Mode", "Corner", "Check", "Group", "Slack", "Start", "End"], rows)
    missing = [row for row in rows if row[4] in ("no such path in the reports", "no such endpoint in the list")]
    if missing:
        listed = ", ".join(sorted({f"{row[2]} in mode {row[0]} at {row[1]}" for row in missing}))
        lines += [listed[:1].upper() + listed[1:]
                  + ": the reports hold no such path, because no endpoint of that check is timed there.", ""]

    # EXCERPTS
    lines += title("Path excerpts", "-")
    lines += ["Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the "
              "sums, and counts the cells between the first and the last data pin. Columns are the delay and the "
              "time, in ns.", ""]
    for mode, corner, label, path in excerpts:
        lines += [f"{label.capitalize()}, mode ``{mode}``, corner ``{corner}``, group ``{path.group}``, "
                  f"slack {fmt(path.slack)}, from {os.path.relpath(path.source, folder)} line {path.line}::", ""]
        lines += [f"    start  {path.start} ({path.start_text})", f"    end    {path.end} ({path.end_text})", ""]
        lines += ["    " + line for line in excerpt(path)]
        lines.append("")

    # PORT BUDGETS
    lines += title("Port budgets", "-")
    lines += ["The worst slack of the paths that start at each interface's inputs or end at its outputs, from the "
              "endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where "
              "every port of the group is held constant in that mode. Clock ports are left out, and recovery and "
              "removal are not counted here.", ""]
    for mode in modes:
        headers = ["Interface", "Ports"]
        columns = []
        for check in ("setup", "hold"):
            for corner in corners[mode]:
                headers.append(f"{check} {role_of(corner)}")
                columns.append((check, corner))
        found = {corner: budgets(data[(mode, corner)]["slacks"], data[(mode, corner)]["ports"])
                 for corner in corners[mode]}
        ports = data[(mode, corners[mode][0])]["ports"]
        groups = collections.OrderedDict()
        for name, _ in INTERFACES + [("other ports", None)]:
            for direction in ("in", "out"):
                members = [port for port, facts in ports.items() if interface_of(port) == name and not facts["clock"]
                           and facts["direction"] == ("input" if direction == "in" else "output")]
                if members:
                    groups[(name, direction)] = members
        rows = []
        for (name, direction), members in groups.items():
            row = [name, f"{len(members)} {direction}"]
            constant = all(ports[port]["constant"] for port in members)
            for check, corner in columns:
                value = found[corner].get((name, direction, check))
                row.append(fmt(value[0]) if value else ("constant" if constant else "none"))
            rows.append(row)
        lines += [f"Mode ``{mode}``:", ""]
        lines += table(headers, rows)
        worst_in = min(((value, key) for corner in corners[mode] for key, value in found[corner].items()
                        if key[1] == "in"), default=None)
        worst_out = min(((value, key) for corner in corners[mode] for key, value in found[corner].items()
                         if key[1] == "out"), default=None)
        notes = []
        if worst_in:
            (slack, start, end), key = worst_in
            notes.append(f"The tightest input is {start} ({key[0]}, {key[2]}, {fmt(slack)} into {end})")
        if worst_out:
            (slack, start, end), key = worst_out
            notes.append(f"the tightest output {end} ({key[0]}, {key[2]}, {fmt(slack)} from {start})")
        if notes:
            lines += [", and ".join(notes) + ".", ""]

    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines).rstrip() + "\n")
    print(f"wrote {arguments.out}: {len(excerpts)} excerpts over {len(data)} modes and corners")


if __name__ == "__main__":
    main()
