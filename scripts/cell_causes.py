#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import statistics
import sys

import cell_classes as classes
from register_census import table

TOOL = "cell_causes"
FANOUT = 8
REPAIR = re.compile(r"^(rebuffer|fanout|load_slew|max_cap)\d+$")
HOLD = re.compile(r"^hold\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
PORT = re.compile(r"^(input|output)\d+$|^scan_(in|out)_buffer_\d+$")
SRAM_PIN = re.compile(r"^A_(DIN|ADDR|WEN|REN|MEN|BM)")


def fail(message):
    print(f"{TOOL}: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    rows = collections.defaultdict(dict)
    with open(path) as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        if reader.fieldnames != ["kind", "instance", "pin", "value_ns", "extra"]:
            fail(f"{path}: unexpected header {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            value = row["value_ns"]
            try:
                value = math.inf if value == "INF" else float(value)
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot parse {row}")
            rows[row["kind"]][(row["instance"], row["pin"])] = value
    for kind in ("repair", "clock", "sram_hold"):
        if not rows[kind]:
            fail(f"{path}: no {kind} rows")
    return rows


def slack_bins(values):
    bins = collections.Counter()
    for value in values:
        if value == math.inf:
            bins["unconstrained"] += 1
        elif value < 0.5:
            bins["under 0.5 ns"] += 1
        elif value < 1.5:
            bins["0.5 to 1.5 ns"] += 1
        else:
            bins["1.5 ns or more"] += 1
    return bins


SLACK_COLUMNS = ["unconstrained", "1.5 ns or more", "0.5 to 1.5 ns", "under 0.5 ns"]


def repair_section(graph, slow, placed, names, ports):
    records = classes.repair_analysis(graph, names, ports)
    slack = {instance: value for (instance, _), value in slow["repair"].items()}
    rows = collections.OrderedDict()
    for record in sorted(records, key=lambda record: -record["buffers"]):
        category = classes.repair_category(record)
        entry = rows.setdefault(category, {"nets": 0, "buffers": 0, "rebuffer": 0, "fewest": 0, "spans": [],
                                           "slack": collections.Counter(), "placed": 0})
        entry["nets"] += 1
        entry["buffers"] += record["buffers"]
        entry["rebuffer"] += sum(1 for name in record["members"] if name.startswith("rebuffer"))
        entry["fewest"] += classes.minimum_buffers(record["sinks"])
        entry["spans"].append(record["wire"])
        entry["placed"] += sum(1 for name in record["members"] if name in placed)
        for name in record["members"]:
            if name not in slack:
                fail(f"no slack for {name}")
        entry["slack"] += slack_bins(slack[name] for name in record["members"])
    lines = []
    for category, entry in rows.items():
        lines.append([category, f"{entry['nets']:,}", f"{entry['buffers']:,}", f"{entry['rebuffer']:,}",
                      f"{entry['fewest']:,}", f"{statistics.median(entry['spans']):.0f}", f"{entry['placed']:,}"]
                     + [f"{entry['slack'][column]:,}" for column in SLACK_COLUMNS])
    headers = ["Original nets", "Nets", "Buffers", "rebuffer*", "Fewest at 8", "Median span (um)",
               "At detail place"] + [f"Slack {column}" for column in SLACK_COLUMNS]
    print(table(headers, lines))
    print()
    largest = sorted(records, key=lambda record: -record["buffers"])[:4]
    for record in largest:
        kinds = collections.Counter(re.sub(r"\d+$", "", name) for name in record["members"])
        print(f"{record['root']}: {record['sinks']:,} loads, {record['buffers']:,} buffers "
              f"({', '.join(f'{kind} {count}' for kind, count in kinds.most_common())}), fewest at 8 "
              f"{classes.minimum_buffers(record['sinks']):,}, span {record['wire']:.0f} um, unconstrained "
              f"{sum(1 for name in record['members'] if slack[name] == math.inf):,}")
    print()


def depth_section(graph, clock_port):
    depths = collections.Counter()
    for net, members in graph.design.nets.items():
        for instance, pin in members:
            if instance == "PIN" or pin not in ("CLK", "A_CLK") or not (graph.is_sequential(instance) or graph.is_block(instance)):
                continue
            level = 0
            current = net
            root = None
            for _ in range(64):
                driver = graph.driver.get(current)
                if driver is None:
                    break
                if driver[0] == "PIN":
                    root = driver[1]
                    break
                master = graph.master(driver[0])
                if re.match(r"^sg13g2_(buf|inv)_\d+$", master):
                    level += 1
                    current = graph.input_net(driver[0])
                elif re.match(r"^sg13g2_mux2_\d+$", master):
                    root = "mux"
                    break
                elif re.match(r"^sg13g2_s?lgcp_\d+$", master):
                    root = "gate"
                    break
                else:
                    break
            if root == clock_port:
                depths[level] += 1
    if not depths:
        fail(f"no register hangs on {clock_port}")
    print(f"{clock_port} depth (buffers and inverters from the pin): " +
          ", ".join(f"{level}: {count}" for level, count in sorted(depths.items())))
    print()


def tie_section(graph, final_ties):
    held = collections.Counter()
    by_kind = collections.defaultdict(list)
    per_owner = collections.Counter()
    for tie in final_ties:
        level = classes.LEVEL[graph.master(tie)]
        pins = []
        for net in graph.outputs(tie):
            pins.extend(graph.loads.get(net, []))
        kind = "SRAM" if pins and all(graph.is_block(instance) for instance, _ in pins if instance != "PIN") else "cell"
        by_kind[(kind, level)].append(len(pins))
        for instance, pin in pins:
            if kind == "SRAM":
                per_owner[(instance, level)] += 1
            else:
                per_owner[("cells", level)] += 1
        held[len(pins)] += 1
    lines = []
    for (kind, level), sizes in sorted(by_kind.items()):
        pins = sum(sizes)
        if kind == "SRAM":
            fewest = sum(math.ceil(count / FANOUT) for (owner, owner_level), count in per_owner.items()
                         if owner != "cells" and owner_level == level)
        else:
            fewest = math.ceil(pins / FANOUT)
        lines.append([f"{kind} pins", level, f"{pins:,}", f"{len(sizes):,}", f"{fewest:,}",
                      f"{sum(1 for size in sizes if size < FANOUT):,}", f"{pins / len(sizes):.2f}"])
    print(table(["Tied pins", "Level", "Pins", "Tie cells", "Fewest at 8", "Under 8 pins", "Pins per tie"], lines))
    print()
    print("tie cells by pins held: " + ", ".join(f"{size}: {count}" for size, count in sorted(held.items())))
    print()


def hold_section(graph, fast, liberty):
    clock = fast["clock"]
    slack = fast["sram_hold"]
    rows = collections.defaultdict(lambda: {"pins": 0, "buffers": 0, "lead": [], "slack": []})
    for (macro, pin), value in slack.items():
        net = graph.net_of.get((macro, pin))
        if net is None:
            continue
        chain = 0
        driver = graph.driver.get(net)
        while driver and driver[0] != "PIN" and (HOLD.match(driver[0]) or graph.master(driver[0]).startswith("sg13g2_dlygate")):
            chain += 1
            driver = graph.driver.get(graph.input_net(driver[0]))
        kind = re.sub(r"\[\d+\]$", "", pin)
        entry = rows[kind]
        entry["pins"] += 1
        entry["buffers"] += chain
        entry["slack"].append(value)
        if driver and driver[0] != "PIN" and graph.is_sequential(driver[0]):
            launch = clock.get((driver[0], "CLK"))
            capture = clock.get((macro, "A_CLK"))
            if launch is not None and capture is not None:
                entry["lead"].append(capture - launch)
    if not rows:
        fail("no SRAM input pins found in the final DEF")
    lines = []
    for kind, entry in sorted(rows.items(), key=lambda item: -item[1]["buffers"]):
        hold = classes.pin_hold(liberty, classes_macro(), kind) if liberty else None
        lead = entry["lead"]
        lines.append([kind, f"{entry['pins']:,}", f"{entry['buffers']:,}",
                      f"{1000 * hold:.0f}" if hold else "-",
                      f"{1000 * statistics.mean(lead):.0f}" if lead else "-",
                      f"{1000 * min(lead):.0f} to {1000 * max(lead):.0f}" if lead else "-",
                      f"{1000 * min(entry['slack']):.0f}"])
    print(table(["SRAM pin", "Pins", "Hold buffers", "Hold time (ps)", "SRAM clock later (ps)", "Range (ps)",
                 "Worst hold slack (ps)"], lines))
    srams = [value for (instance, pin), value in clock.items() if pin == "A_CLK"]
    flops = [value for (instance, pin), value in clock.items() if pin == "CLK"]
    print()
    print(f"fast corner clock arrival: SRAMs {1000 * min(srams):.0f} to {1000 * max(srams):.0f} ps, "
          f"registers {1000 * min(flops):.0f} to {1000 * max(flops):.0f} ps (median {1000 * statistics.median(flops):.0f})")
    print()


def classes_macro():
    return "RM_IHPSG13_1P_256x64_c2_bm_bist"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final", required=True, help="final DEF")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--slow", required=True, help="table of cell_causes.tcl at the slow corner")
    parser.add_argument("--fast", required=True, help="table of cell_causes.tcl at the fast corner")
    parser.add_argument("--liberty", nargs="*", default=[], help="fast corner views of the SRAM")
    arguments = parser.parse_args()

    views = classes.read_lefs(classes.default_lefs())
    final = classes.read_def(arguments.final, with_nets=True)
    placed = set(classes.read_def(arguments.placed, with_nets=False).masters)
    slow = read_table(arguments.slow)
    fast = read_table(arguments.fast)
    liberty = classes.read_liberty(arguments.liberty) if arguments.liberty else {}
    graph = classes.Graph(final, views)

    repairs = [name for name in final.masters if REPAIR.match(name)]
    ports = [name for name in final.masters if PORT.match(name)]
    ties = [name for name, master in final.masters.items() if TIE.match(master)]
    if not repairs or not ties:
        fail(f"{arguments.final}: no repair buffers or no tie cells")

    print("Repair buffers")
    print()
    repair_section(graph, slow, placed, repairs, ports)
    print("Clock tree depth")
    print()
    depth_section(graph, "clk_core")
    print("Tie cells")
    print()
    tie_section(graph, ties)
    print("Hold into the SRAMs, fast corner")
    print()
    hold_section(graph, fast, liberty)


if __name__ == "__main__":
    main()
