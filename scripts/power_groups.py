#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

from activity import read_report
from netlist import NetlistError, default_liberty, fail, liberty_outputs, read_verilog, with_sram_buses
from register_census import clock_root, table, unit_of

TOOL = "power_groups"
FLOP = re.compile(r"^sg13g2_s?dfr\w+$")
LATCH = re.compile(r"^sg13g2_dl[lh]\w+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
TREE = re.compile(r"^(clkbuf_|clk_\w+_trunk_\d+$|clk_\w+_balance\d*$|eco_leg_|sram_clock|sram_launch_clock\d+$|test_leg)"
                  r"|_clock_mux\.u_cell$")
PORT = re.compile(r"^(input\d+|output\d+|scan_(in|out)_buffer_\d+|eco_port_buffer\d+)$")
REPAIR = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|remap|split|wire|clone)\d+$")
HOLD = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
CLOCK_PINS = {"CLK", "A_CLK", "GATE_N"}

GROUPS = ["clock tree cells", "clock gates", "register clock pins", "registers", "logic from synthesis",
          "repair buffers", "hold buffers and delay cells", "tie cells", "macros", "port buffers", "other"]


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(TOOL, f"cannot read {path}")
    rows = {}
    with open(path) as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "internal_w", "switching_w", "leakage_w"} <= set(reader.fieldnames):
            fail(TOOL, f"{path}: unexpected header {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            try:
                rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                         float(row["leakage_w"]))
            except (TypeError, ValueError):
                fail(TOOL, f"{path}:{number}: cannot parse {row}")
    if not rows:
        fail(TOOL, f"{path}: no instances")
    return rows


def read_split(path):
    if not os.path.isfile(path):
        fail(TOOL, f"cannot read {path}")
    split = {}
    with open(path) as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        for number, row in enumerate(reader, 2):
            try:
                split[row["instance"]] = (float(row["internal_w"]), float(row["clock_internal_w"]))
            except (KeyError, TypeError, ValueError):
                fail(TOOL, f"{path}:{number}: cannot parse {row}")
    if not split:
        fail(TOOL, f"{path}: no registers")
    return split


def group_of(name, master):
    if master.startswith("RM_"):
        return "macros"
    if FLOP.match(master) or LATCH.match(master):
        return "registers"
    if GATE.match(master):
        return "clock gates"
    if TREE.search(name):
        return "clock tree cells"
    if FILL.match(master) or master == "sg13g2_antennanp":
        return "other"
    if PORT.match(name):
        return "port buffers"
    if TIE.match(master):
        return "tie cells"
    if REPAIR.match(name):
        return "repair buffers"
    if HOLD.match(name) or DELAY_CELL.match(master):
        return "hold buffers and delay cells"
    return "logic from synthesis"


def owners(netlist, groups):
    # Each cell takes the clock and unit of the nearest register or macro that it feeds, found breadth first
    # backwards from their data pins, or failing that of the nearest register that feeds it.
    owner = {}
    queue = collections.deque()
    for name, instance in netlist.instances.items():
        group = groups.get(name)
        if group not in ("registers", "macros", "clock gates", "clock tree cells"):
            continue
        if group == "clock tree cells":
            pin = "A0" if "A0" in instance.pins else "A"
        else:
            pin = "A_CLK" if "A_CLK" in instance.pins else "CLK"
        root, _ = clock_root(netlist, instance.pins.get(pin))
        unit = unit_of(name) if group != "clock tree cells" else "clock network"
        owner[name] = (root or "none", unit)
        if group in ("registers", "macros"):
            for pin_name, net in instance.pins.items():
                if pin_name in CLOCK_PINS or pin_name.startswith("Q") or pin_name.startswith("A_DOUT"):
                    continue
                queue.append((net, owner[name]))
    seen = set()
    while queue:
        net, found = queue.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        if name in owner:
            continue
        owner[name] = found
        for pin, value in netlist.instances[name].pins.items():
            if pin != driver[1]:
                queue.append((value, found))

    queue = collections.deque()
    for name, instance in netlist.instances.items():
        if groups.get(name) in ("registers", "macros"):
            for pin, net in instance.pins.items():
                if pin.startswith("Q") or pin.startswith("A_DOUT"):
                    queue.append((net, owner[name]))
    seen = set()
    while queue:
        net, found = queue.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, _ in netlist.loads.get(net, ()):
            if name in owner:
                continue
            owner[name] = found
            for pin, value in netlist.instances[name].pins.items():
                if value != net and pin in netlist_outputs(netlist, name):
                    queue.append((value, found))
    return owner


def netlist_outputs(netlist, name):
    instance = netlist.instances[name]
    return [pin for pin, net in instance.pins.items() if netlist.drivers.get(net, (None, None)) == (name, pin)]


def unit_label(name, group, found):
    if group == "clock tree cells":
        return "clock network"
    if group == "port buffers":
        return "port buffers"
    unit = unit_of(name)
    if unit != "(top)" or re.match(r"^_\d+_$", name):
        return unit
    return found[1] if found else "(none)"


def add(totals, key, internal, switching, leakage):
    entry = totals.setdefault(key, [0.0, 0.0, 0.0])
    entry[0] += internal
    entry[1] += switching
    entry[2] += leakage


def rows_of(totals, total, order=None):
    keys = order if order else sorted(totals, key=lambda key: -sum(totals[key]))
    rows = []
    for key in keys:
        if key not in totals:
            continue
        internal, switching, leakage = totals[key]
        power = internal + switching + leakage
        rows.append([key, f"{internal * 1e3:.2f}", f"{switching * 1e3:.2f}", f"{leakage * 1e6:.1f}",
                     f"{power * 1e3:.2f}", f"{100 * power / total:.1f}"])
    internal, switching, leakage = (sum(entry[index] for entry in totals.values()) for index in range(3))
    rows.append(["**total**", f"{internal * 1e3:.2f}", f"{switching * 1e3:.2f}", f"{leakage * 1e6:.1f}",
                 f"{(internal + switching + leakage) * 1e3:.2f}", "100.0"])
    return rows


HEADERS = ["Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)", "Share (%)"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off power run folder")
    parser.add_argument("--split", required=True, help="register table from power_split.tcl")
    parser.add_argument("--netlist", help="default: the run's layout/final.v")
    parser.add_argument("--liberty", nargs="*", default=None)
    parser.add_argument("--tsv", help="one line per instance with its group, clock and unit")
    arguments = parser.parse_args()

    instances = read_instances(arguments.run)
    split = read_split(arguments.split)
    figures = read_report(arguments.run, TOOL)
    outputs = with_sram_buses(liberty_outputs(arguments.liberty or default_liberty(), TOOL))
    try:
        netlist = read_verilog(arguments.netlist or os.path.join(arguments.run, "layout", "final.v"), TOOL, outputs)
    except NetlistError as error:
        fail(TOOL, str(error))

    groups = {name: group_of(name, cell) for name, (cell, *_rest) in instances.items()}
    missing = [name for name in netlist.instances if name not in instances]
    if missing:
        fail(TOOL, f"{len(missing)} netlist instances have no power, first {missing[0]}")
    owner = owners(netlist, groups)

    by_group, by_clock, by_unit = {}, {}, {}
    records = []
    for name, (cell, internal, switching, leakage) in instances.items():
        group = groups[name]
        found = owner.get(name)
        clock = found[0] if found else "none"
        unit = unit_label(name, group, found)
        if group == "registers":
            if name not in split:
                fail(TOOL, f"register {name} is not in {arguments.split}")
            full, quiet = split[name]
            if abs(full - internal) > 1e-9 + 1e-3 * abs(internal):
                fail(TOOL, f"register {name}: internal power {internal} in the run and {full} in the split")
            add(by_group, "register clock pins", quiet, 0.0, 0.0)
            add(by_group, "registers", internal - quiet, switching, leakage)
        else:
            add(by_group, group, internal, switching, leakage)
        add(by_clock, clock, internal, switching, leakage)
        add(by_unit, unit, internal, switching, leakage)
        records.append((name, cell, group, clock, unit, internal, switching, leakage))

    total = sum(sum(entry) for entry in by_group.values())
    signed = figures["power_mw"] / 1e3
    print(f"total {total * 1e3:.3f} mW against sign-off's {signed * 1e3:.3f} mW "
          f"({100 * (total - signed) / signed:+.2f}%)")
    print()
    print(table(["Group"] + HEADERS, rows_of(by_group, total, GROUPS)))
    print()
    print(table(["Clock"] + HEADERS, rows_of(by_clock, total)))
    print()
    print(table(["Unit"] + HEADERS, rows_of(by_unit, total)))
    print()
    rows = [[name, f"{figures[name] :.3f}"] for name in
            ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
             "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
    print(table(["Sign-off figure", "mW"], rows))

    if arguments.tsv:
        with open(arguments.tsv, "w") as channel:
            channel.write("instance\tcell\tgroup\tclock\tunit\tinternal_w\tswitching_w\tleakage_w\n")
            for record in records:
                channel.write("\t".join(str(value) for value in record) + "\n")
    if abs(total - signed) > 0.05 * signed:
        fail(TOOL, "the groups miss sign-off's total by more than 5%")


if __name__ == "__main__":
    main()
