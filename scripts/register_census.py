#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from activity import read_activity, read_clocks
from netlist import NetlistError, default_liberty, fail, liberty_outputs, read_verilog, with_sram_buses

TOOL = "register_census"
FLOP = re.compile(r"^sg13g2_s?dfr\w+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DELAY = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
SUFFIX = re.compile(r"\$_(S?DFFE?)_\w*_$")
FEEDBACK_DEPTH = 3
HOLD_SHARE = 0.9
NUMBER = re.compile(r"^[-+]?[\d,.]+$")


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def group_of(name):
    base = SUFFIX.sub("", name)
    base = re.sub(r"\[\d+\]$", "", base)
    unit = unit_of(name)
    if unit == "(top)":
        return re.sub(r"\[\d+\]", "[*]", base)
    return unit + re.sub(r"\[\d+\]", "[*]", base[len(unit):])


def kind_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def clock_root(netlist, net):
    gated = None
    for _ in range(64):
        if net in netlist.ports:
            return net, gated
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, gated
        instance = netlist.instances[driver[0]]
        if GATE.match(instance.master):
            gated = gated or instance.name
            net = instance.pins["CLK"]
        elif MUX.match(instance.master):
            net = instance.pins["A0"]
        elif BUFFER.match(instance.master):
            net = instance.pins["A"]
        else:
            return None, gated
    return None, gated


def iter_growing(items):
    index = 0
    while index < len(items):
        yield items[index]
        index += 1


def has_feedback(netlist, flop):
    own = flop.pins.get("Q")
    frontier = [flop.pins.get("D")]
    seen = set()
    for _ in range(FEEDBACK_DEPTH):
        following = []
        for net in iter_growing(frontier):
            if net is None or net in seen:
                continue
            seen.add(net)
            if net == own:
                return True
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            instance = netlist.instances[driver[0]]
            if FLOP.match(instance.master) or instance.master.startswith("RM_"):
                continue
            if DELAY.match(instance.master):
                frontier.append(instance.pins.get("A"))
                continue
            following.extend(value for pin, value in instance.pins.items() if pin != driver[1])
        frontier = following
    return any(net == own for net in frontier)


def read_clock_power(path):
    power = {}
    try:
        with open(path) as channel:
            header = channel.readline().rstrip("\n").split("\t")
            column = header.index("clock_internal_w")
            for number, line in enumerate(channel, 2):
                fields = line.rstrip("\n").split("\t")
                power[fields[0]] = float(fields[column])
    except (OSError, ValueError, IndexError) as error:
        fail(TOOL, f"cannot read {path}: {error}")
    if not power:
        fail(TOOL, f"{path}: no registers")
    return power


def census(netlist, activity, clocks, clock_power):
    flops = []
    for instance in netlist.instances.values():
        if not FLOP.match(instance.master):
            continue
        root, gate = clock_root(netlist, instance.pins.get("CLK"))
        if root is None:
            fail(TOOL, f"no clock port found behind {instance.name}/CLK")
        if root not in clocks:
            fail(TOOL, f"clock {root} of {instance.name} is not among the workload's clocks")
        suffix = SUFFIX.search(instance.name)
        named = bool(suffix and suffix.group(1).endswith("E"))
        feedback = has_feedback(netlist, instance)
        output = activity.get(f"{instance.name}.Q")
        clock_pin = activity.get(f"{instance.name}.CLK")
        if output is None or clock_pin is None:
            fail(TOOL, f"no activity for {instance.name}")
        if clock_power is not None and instance.name not in clock_power:
            fail(TOOL, f"{instance.name} has no clock pin power")
        period, _ = clocks[root]
        frequency = 1e9 / period
        flops.append({
            "name": instance.name,
            "unit": unit_of(instance.name),
            "group": group_of(instance.name),
            "clock": root,
            "gate": gate,
            "enable": named or feedback,
            "named": named,
            "feedback": feedback,
            "load": output[0] / frequency,
            "clocked": clock_pin[0] / 2 / frequency,
            "power": clock_power[instance.name] if clock_power is not None else 0.0,
        })
    if not flops:
        fail(TOOL, "no flops in the netlist")
    return flops


def summary(rows, key):
    table = collections.OrderedDict()
    for flop in sorted(rows, key=lambda flop: flop[key]):
        entry = table.setdefault(flop[key], {"flops": 0, "enable": 0, "named": 0, "gated": 0, "load": 0.0,
                                             "clocked": 0.0, "clocks": collections.Counter(), "held": 0,
                                             "power": 0.0})
        entry["flops"] += 1
        entry["enable"] += flop["enable"]
        entry["named"] += flop["named"]
        entry["gated"] += bool(flop["gate"])
        entry["load"] += flop["load"]
        entry["clocked"] += flop["clocked"]
        entry["power"] += flop["power"]
        entry["held"] += flop["load"] < 1 - HOLD_SHARE
        entry["clocks"][flop["clock"]] += 1
    return table


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).rjust(width) if NUMBER.match(str(cell)) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def percent(value):
    return f"{100 * value:.1f}"


def row(name, entry):
    count = entry["flops"]
    clocks = ", ".join(clock for clock, _ in entry["clocks"].most_common())
    return [name, f"{count:,}", f"{entry['enable']:,}", f"{entry['gated']:,}", clocks,
            percent(entry["load"] / count), percent(entry["clocked"] / count), percent(entry["held"] / count),
            f"{entry['power'] * 1e3:.2f}"]


HEADERS = ["Unit", "Flops", "Enable", "Gated", "Clock", "Loads (%)", "Clocked (%)", "Held 90% (%)",
           "Clock pins (mW)"]


def write(flops, gates, limit, output):
    units = summary(flops, "unit")
    total = summary([dict(flop, unit="total") for flop in flops], "unit")["total"]
    print("Flops by unit", file=output)
    print(file=output)
    print(table(HEADERS, [row(name, entry) for name, entry in units.items()] + [row("**total**", total)]), file=output)
    print(file=output)
    print(f"clock gates: {len(gates)}; flops behind them: {sum(1 for flop in flops if flop['gate']):,}; "
          f"enable by name: {sum(flop['named'] for flop in flops):,}; "
          f"by feedback within {FEEDBACK_DEPTH} levels: {sum(flop['feedback'] for flop in flops):,}; "
          f"by feedback alone: {sum(flop['feedback'] and not flop['named'] for flop in flops):,}", file=output)
    print(file=output)

    kinds = summary([dict(flop, group=kind_of(flop["group"])) for flop in flops], "group")
    largest = sorted(kinds.items(), key=lambda item: -item[1]["flops"])[:limit]
    print("Largest register groups", file=output)
    print(file=output)
    print(table(["Group"] + HEADERS[1:], [row(name, entry) for name, entry in largest]), file=output)
    print(file=output)

    candidates = [(name, entry) for name, entry in kinds.items()
                  if entry["gated"] == 0 and entry["load"] / entry["flops"] < 1 - HOLD_SHARE]
    candidates.sort(key=lambda item: -item[1]["flops"])
    held = sum(entry["flops"] for _, entry in candidates)
    power = sum(entry["power"] for _, entry in candidates)
    print(f"Ungated groups that load in under {percent(1 - HOLD_SHARE)}% of cycles "
          f"({len(candidates)} groups, {held:,} flops, clock pins {power * 1e3:.2f} mW)", file=output)
    print(file=output)
    print(table(["Group"] + HEADERS[1:], [row(name, entry) for name, entry in candidates[:limit]]), file=output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--run", required=True, help="sign-off power run folder")
    parser.add_argument("--liberty", nargs="*", default=None)
    parser.add_argument("--limit", type=int, default=25)
    parser.add_argument("--tsv", help="one line per flop")
    parser.add_argument("--split", help="register table from power_split.tcl, for the clock pin power")
    arguments = parser.parse_args()

    outputs = with_sram_buses(liberty_outputs(arguments.liberty or default_liberty(), TOOL))
    try:
        netlist = read_verilog(arguments.netlist, TOOL, outputs)
    except NetlistError as error:
        fail(TOOL, str(error))
    activity = read_activity(arguments.run, TOOL)
    clocks = read_clocks(arguments.run, TOOL)
    gates = [instance for instance in netlist.instances.values() if GATE.match(instance.master)]
    clock_power = read_clock_power(arguments.split) if arguments.split else None
    flops = census(netlist, activity, clocks, clock_power)
    write(flops, gates, arguments.limit, sys.stdout)
    if arguments.tsv:
        with open(arguments.tsv, "w") as channel:
            channel.write("flop\tunit\tgroup\tclock\tgate\tenable\tnamed\tfeedback\tload\tclocked\tclock_pin_w\n")
            for flop in flops:
                channel.write("\t".join(str(flop[key]) for key in
                                        ("name", "unit", "group", "clock", "gate", "enable", "named", "feedback",
                                         "load", "clocked", "power")) + "\n")


if __name__ == "__main__":
    main()
