#!/usr/bin/env python3
import argparse
import collections
import json
import os
import sys

from worst_paths import budgets, read_facts, INTERFACES

TOLERANCE = 0.0006
SETUP_ROLES = ("setup", "output setup", "latch setup")
HOLD_ROLES = ("hold", "output hold")


def fail(message):
    print(f"study_150: {message}", file=sys.stderr)
    sys.exit(1)


# RUN
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as channel:
            report = json.load(channel)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    slack = report.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        fail(f"{path} holds no slack check: run the configuration with --only timing")
    if "period_ns" not in report.get("figures", {}):
        fail(f"{path} gives no period_ns")
    return report


def scenes(report):
    found = collections.defaultdict(dict)
    for item in report["checks"]["slack"]["items"]:
        parts = item.get("name", "").split("/")
        if len(parts) == 3 and parts[0] in ("setup", "hold"):
            role = next((role for role in ("slow", "typ", "fast") if parts[2].startswith(role)), None)
            if role is None:
                fail(f"corner {parts[2]} is neither slow, typical nor fast by its name")
            found[parts[1]][role] = parts[2]
    for mode, corners in found.items():
        if "slow" not in corners or "fast" not in corners:
            fail(f"mode {mode} lacks a slow or a fast corner in the slack check")
    if "func" not in found:
        fail("the run has no functional mode")
    return found


def facts(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    slacks, ports = read_facts(path)
    sinks = collections.defaultdict(list)
    worst = {}
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) == 4:
                sinks[fields[1]].append(float(fields[3]))
            elif fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = float(fields[2])
    if not sinks:
        fail(f"{path} lists no clock sinks")
    return {"slacks": slacks, "ports": ports, "sinks": sinks, "worst": worst}


# SESSION
def read_session(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: run scripts/study_150.tcl first")
    session = {"clocks": {}, "macros": [], "failing": [], "worst": [], "paths": [], "bounds": []}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "die":
                    session["die"] = [float(value) for value in fields[1:5]]
                elif kind == "macro":
                    session["macros"].append((fields[1], *[float(value) for value in fields[2:6]]))
                elif kind == "clock":
                    session["clocks"][fields[1]] = float(fields[2])
                elif kind in ("failing", "worst"):
                    session[kind].append({"group": fields[1], "slack": float(fields[2]), "end": fields[3],
                                          "start": fields[4]})
                elif kind == "path":
                    session["paths"].append({"rank": int(fields[1]), "group": fields[2], "slack": float(fields[3]),
                                             "arrival": float(fields[4]), "delay": float(fields[5]),
                                             "start": fields[6], "end": fields[7], "cells": []})
                elif kind == "cell":
                    session["paths"][int(fields[1]) - 1]["cells"].append({"name": fields[2], "master": fields[3], "x": float(fields[4]),
                                          "y": float(fields[5])})
                elif kind == "bound":
                    entry = {"kind": fields[1], "name": fields[2]}
                    if fields[3] != "none":
                        entry.update(group=fields[3], slack=float(fields[4]), delay=float(fields[6]),
                                     start=fields[7], end=fields[8])
                    session["bounds"].append(entry)
                elif kind != "port":
                    fail(f"{path}:{number}: line of kind '{kind}' not understood")
            except (IndexError, ValueError):
                fail(f"{path}:{number}: line not understood")
    for key in ("die", "macros", "clocks", "worst", "paths", "bounds"):
        if not session.get(key):
            fail(f"{path} holds no {key}")
    return session


# NAMES AND PLACES
def unit_of(name):
    if "/" not in name:
        return "ports"
    parts = name.rsplit("/", 1)[0].split(".")
    if parts[0].startswith("g_") and len(parts) > 1 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    if parts[0].startswith("u_"):
        return parts[0]
    return "top level"


class Floorplan:
    def __init__(self, session):
        self.die = session["die"]
        middle = (self.die[0] + self.die[2]) / 2
        west = [macro for macro in session["macros"] if macro[1] < middle]
        east = [macro for macro in session["macros"] if macro[1] >= middle]
        if not west or not east:
            fail("the macros do not stand in a west and an east column")
        self.west_edge = max(macro[3] for macro in west)
        self.east_edge = min(macro[1] for macro in east)
        self.band_top = min(macro[2] for macro in session["macros"])

    def region(self, x, y):
        if y < self.band_top:
            return "south band"
        if x <= self.west_edge:
            return "west column"
        if x >= self.east_edge:
            return "east column"
        return "centre"


# TABLES
def table(headers, rows):
    widths = [max([len(str(header))] + [len(str(row[index])) for row in rows]) for index, header in enumerate(headers)]
    lines = ["  ".join(f"{str(header):<{widths[index]}}" for index, header in enumerate(headers)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{widths[index]}}" if index == 0 or not isinstance(cell, (int, float))
                               else f"{cell:>{widths[index]}}" for index, cell in enumerate(row)).rstrip())
    return "\n".join(lines)


def ns(value):
    return f"{value:.3f}"


def summary(items):
    failing = [item for item in items if item["slack"] < 0]
    worst = min(items, key=lambda item: item["slack"])
    return worst, sum(item["slack"] for item in failing), len(failing)


def section(title):
    print()
    print(title)
    print("=" * len(title))


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Prints the 150 MHz study of a sign-off run.")
    parser.add_argument("--run", required=True, help="folder of the sign-off run")
    parser.add_argument("--session", required=True, help="table written by scripts/study_150.tcl")
    arguments = parser.parse_args()

    report = read_report(arguments.run)
    found = scenes(report)
    session = read_session(arguments.session)
    plan = Floorplan(session)
    period = report["figures"]["period_ns"]
    if abs(session["clocks"].get("clk_core", -1) - period) > 1e-4:
        fail(f"the run's period is {period} ns, but the session read clk_core at "
             f"{session['clocks'].get('clk_core')} ns: give it the run's CORE_PERIOD")
    func = {role: facts(arguments.run, "func", corner) for role, corner in found["func"].items()}

    section("Run")
    print(f"run {os.path.relpath(arguments.run)}, configuration {report.get('name')}, verdict {report.get('verdict')}")
    print(f"clk_core {period} ns, clk_cfg {session['clocks'].get('clk_cfg')} ns")
    rows = []
    for item in report["checks"]["slack"]["items"]:
        text = item.get("text", "")
        rows.append([item["name"], item["status"], text[:110]])
    print(table(["Item", "Status", "Text"], rows))

    # SETUP
    slow = func["slow"]
    setup = [item for item in slow["slacks"] if item["side"] == "max" and item["role"] in SETUP_ROLES]
    if not setup:
        fail("the slow corner lists no setup endpoints")
    worst, total, count = summary(setup)
    listed = slow["worst"].get("max")
    session_worst = min(item["slack"] for item in session["worst"])
    if listed is None or abs(session_worst - listed) > TOLERANCE or abs(worst["slack"] - listed) > TOLERANCE:
        fail(f"the worst setup slack differs: run {listed}, endpoint list {worst['slack']}, session {session_worst}")
    session_failing = [item for item in session["failing"] if item["slack"] < 0 and item["group"] != "asynchronous"]
    listed_failing = {item["end"]: item["slack"] for item in setup if item["slack"] < 0}
    for item in session_failing:
        if abs(listed_failing.pop(item["end"], float("inf")) - item["slack"]) > TOLERANCE:
            fail(f"{item['end']} fails by {item['slack']} ns in the session, and not so in the run")
    if listed_failing:
        fail(f"the session misses {len(listed_failing)} failing endpoints of the run, such as "
             f"{next(iter(listed_failing))}")
    section(f"Setup, functional mode, {found['func']['slow']}")
    print(f"WNS {ns(worst['slack'])} ns, TNS {ns(total)} ns, {count} of {len(setup)} endpoints fail")
    groups = collections.OrderedDict()
    for item in sorted(session["worst"], key=lambda item: item["slack"]):
        groups[item["group"]] = [item["slack"], 0.0, 0]
    for item in session_failing:
        entry = groups.setdefault(item["group"], [item["slack"], 0.0, 0])
        entry[1] += item["slack"]
        entry[2] += 1
    print()
    print(table(["Group", "WNS", "TNS", "Failing"], [[group, ns(value[0]), ns(value[1]), value[2]]
                                                    for group, value in groups.items()]))
    units = collections.defaultdict(list)
    for item in setup:
        units[unit_of(item["end"])].append(item)
    rows = []
    for unit, items in units.items():
        unit_worst, unit_total, unit_count = summary(items)
        rows.append([unit, ns(unit_worst["slack"]), ns(unit_total), unit_count, len(items)])
    rows.sort(key=lambda row: float(row[1]))
    print()
    print(table(["Unit", "WNS", "TNS", "Failing", "Endpoints"], rows[:15]))
    if len(rows) > 15:
        print(f"({len(rows) - 15} more units, the least at {rows[15][1]} ns)")

    # WORST PATHS
    section(f"The {len(session['paths'])} worst setup paths, {found['func']['slow']}")
    rows = []
    for path in session["paths"]:
        cells = path["cells"]
        if not cells:
            fail(f"path {path['rank']} has no placed cell")
        xs = [cell["x"] for cell in cells]
        ys = [cell["y"] for cell in cells]
        regions = []
        for cell in cells:
            region = plan.region(cell["x"], cell["y"])
            if not regions or regions[-1] != region:
                regions.append(region)
        between = max(len(cells) - 2, 0)
        rows.append([path["rank"], ns(path["slack"]), ns(path["delay"]), between, f"{min(xs):.0f}-{max(xs):.0f}",
                     f"{min(ys):.0f}-{max(ys):.0f}", " > ".join(regions), unit_of(path["start"]) + " > " + unit_of(path["end"]),
                     f"{path['start']} > {path['end']}"])
    print(table(["#", "Slack", "Delay", "Cells", "x um", "y um", "Regions", "Units", "Start > end"], rows))
    print()
    print(f"Cells counts the cells between the launching and the capturing one. Regions: south band below "
          f"y = {plan.band_top:.0f} um, west column to x = {plan.west_edge:.0f} um, east column from "
          f"x = {plan.east_edge:.0f} um, centre between them.")

    # PORT BUDGETS
    section("Port budgets, functional mode (setup slow, hold fast)")
    setup_budgets = budgets(func["slow"]["slacks"], func["slow"]["ports"])
    hold_budgets = budgets(func["fast"]["slacks"], func["fast"]["ports"])
    rows = []
    for name, _ in INTERFACES:
        for direction in ("in", "out"):
            values = [setup_budgets.get((name, direction, "setup")), hold_budgets.get((name, direction, "hold"))]
            if not any(values):
                continue
            port = (values[0] or values[1])[1 if direction == "in" else 2]
            rows.append([name, direction] + [ns(value[0]) if value else "none" for value in values] + [port])
    if not rows:
        fail("no port budget was found in the endpoint lists")
    print(table(["Interface", "Side", "Setup", "Hold", "Worst port (setup)"], rows))

    # BOUNDS
    section(f"Bounded paths against {period} ns ({found['func']['slow']})")
    rows = []
    for bound in session["bounds"]:
        if "slack" not in bound:
            if bound["kind"] != "crossing":
                fail(f"no path was found for the {bound['kind']} bound {bound['name']}")
            continue
        rows.append([bound["kind"], bound["name"], ns(bound["slack"]), ns(bound["delay"]), bound["group"],
                     f"{bound['start']} > {bound['end']}"])
    print(table(["Kind", "Name", "Slack", "Delay", "Group", "Start > end"], rows))
    print()
    print("Delay is the data path from the startpoint. The drops are bound at 6.6 ns (3.4 ns at the pins), "
          "the rest at one core period.")

    # HOLD
    section("Hold at the fast corner")
    for mode in sorted(found):
        corner = found[mode]["fast"]
        data = func["fast"] if mode == "func" else facts(arguments.run, mode, corner)
        hold = [item for item in data["slacks"] if item["side"] == "min" and item["role"] in HOLD_ROLES]
        if not hold:
            fail(f"mode {mode} at {corner} lists no hold endpoints")
        worst, total, count = summary(hold)
        print(f"{mode} {corner}: WHS {ns(worst['slack'])} ns, THS {ns(total)} ns, {count} of {len(hold)} "
              f"endpoints fail, worst {worst['start']} > {worst['end']}")

    # RECOVERY AND REMOVAL
    section("Recovery and removal, functional mode")
    rows = []
    for role, side in (("recovery", "max"), ("removal", "min")):
        for corner_role in ("slow", "fast"):
            items = [item for item in func[corner_role]["slacks"] if item["side"] == side and item["role"] == role]
            if not items:
                fail(f"no {role} endpoint is listed at the {corner_role} corner")
            worst, total, count = summary(items)
            rows.append([role, found["func"][corner_role], ns(worst["slack"]), count, len(items),
                         f"{worst['start']} > {worst['end']}"])
    print(table(["Check", "Corner", "Worst", "Failing", "Endpoints", "Start > end"], rows))

    # CLOCKS
    section("Clocks, functional mode")
    figures = report["figures"]
    for key in ("clock_skew_ns", "clock_latency_ns", "clock_slew_ps"):
        if key not in figures:
            fail(f"the run's figures lack {key}")
    print(f"skew {ns(figures['clock_skew_ns'])} ns, latency {ns(figures['clock_latency_ns'])} ns, slew at the clock "
          f"pins {figures['clock_slew_ps']:.0f} ps (the run's figures)")
    rows = []
    for corner_role in ("slow", "fast"):
        for clock, values in sorted(func[corner_role]["sinks"].items()):
            rows.append([clock, found["func"][corner_role], len(values), ns(min(values)),
                         ns(sum(values) / len(values)), ns(max(values)), ns(max(values) - min(values))])
    print()
    print(table(["Clock", "Corner", "Sinks", "Earliest", "Mean", "Latest", "Spread"], rows))


if __name__ == "__main__":
    main()
