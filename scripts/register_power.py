#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re

from activity import read_activity, read_clocks
from netlist import NetlistError, default_liberty, fail, liberty_outputs, read_verilog, with_sram_buses
from register_census import FLOP, clock_root, group_of, has_feedback, table

TOOL = "register_power"
STEPS = ["full", "still_D", "still_SCD", "still_SCE", "still_RESET_B", "still_Q",
         "level_D", "level_Q", "level_SCD", "level_SCE", "level_RESET_B"]
PARTS = [
    ("D pin toggles", "full", "still_D"),
    ("scan data pin toggles", "still_D", "still_SCD"),
    ("scan enable pin toggles", "still_SCD", "still_SCE"),
    ("reset pin toggles", "still_SCE", "still_RESET_B"),
    ("Q pin toggles", "still_RESET_B", "still_Q"),
    ("clock tables, D at its level", "still_Q", "level_D"),
    ("clock tables, Q at its level", "level_D", "level_Q"),
    ("clock tables, scan pins at their level", "level_Q", "level_SCE"),
    ("clock tables, reset at its level", "level_SCE", "level_RESET_B"),
]
LEVEL_PARTS = [label for label, _, _ in PARTS if label.startswith("clock tables")]
SUFFIX = re.compile(r"\$_\w+_$")
REGISTER = re.compile(r"^sg13g2_(sdf|dll)\w+$")
CLASSES = ["free-running in both", "gated in both", "newly gated, hold path removed", "newly gated, hold path kept",
           "gated in the older only", "lockup latches", "spare flops", "in one release only"]


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(TOOL, f"cannot read {path}")
    rows = {}
    with open(path) as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", *columns} <= set(reader.fieldnames):
            fail(TOOL, f"{path}: unexpected header {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            try:
                values = {column: float(row[column]) for column in columns}
            except (TypeError, ValueError):
                fail(TOOL, f"{path}:{number}: cannot parse {row}")
            if not all(math.isfinite(value) for value in values.values()):
                fail(TOOL, f"{path}:{number}: not a finite number in {row}")
            rows[row["instance"]] = (row["cell"], values)
    if not rows:
        fail(TOOL, f"{path}: no rows")
    return rows


class Release:
    def __init__(self, name, run, steps_path, netlist_path):
        self.name = name
        self.steps = read_table(steps_path, STEPS)
        self.power = read_table(os.path.join(run, "power", "instances.tsv"),
                                ["internal_w", "switching_w", "leakage_w"])
        self.activity = read_activity(run, TOOL)
        self.clocks = read_clocks(run, TOOL)
        outputs = with_sram_buses(liberty_outputs(default_liberty(), TOOL))
        try:
            self.netlist = read_verilog(netlist_path, TOOL, outputs)
        except NetlistError as error:
            fail(TOOL, str(error))
        missing = [instance for instance, (cell, _) in self.power.items()
                   if REGISTER.match(cell) and instance not in self.steps]
        if missing:
            fail(TOOL, f"{steps_path}: {len(missing)} registers of the run are missing, first {missing[0]}")
        self.registers = {}
        for instance, (cell, steps) in self.steps.items():
            self.registers[SUFFIX.sub("", instance)] = self.register(instance, cell, steps)

    def register(self, instance, cell, steps):
        if instance not in self.power:
            fail(TOOL, f"{self.name}: register {instance} has no power in the run")
        internal = self.power[instance][1]["internal_w"]
        if abs(steps["full"] - internal) > 1e-9 + 1e-3 * abs(internal):
            fail(TOOL, f"{self.name}: register {instance}: internal power {internal} in the run and "
                       f"{steps['full']} in the steps")
        parts = {label: steps[start] - steps[end] for label, start, end in PARTS}
        parts["Q net switching"] = self.power[instance][1]["switching_w"]
        parts["leakage"] = self.power[instance][1]["leakage_w"]
        placed = self.netlist.instances.get(instance)
        if placed is None:
            fail(TOOL, f"{self.name}: register {instance} is not in the netlist")
        root, gate, hold = None, None, False
        if FLOP.match(cell):
            root, gate = clock_root(self.netlist, placed.pins.get("CLK"))
            hold = "DFFE" in instance or has_feedback(self.netlist, placed)
        data = self.activity.get(f"{instance}.D")
        if data is None:
            fail(TOOL, f"{self.name}: no activity for {instance}.D")
        period = self.clocks[root][0] * 1e-9 if root in self.clocks else None
        return {"instance": instance, "cell": cell, "parts": parts, "root": root, "gate": gate, "hold": hold,
                "d_density": data[0], "period": period}


def class_of(name, old, new):
    if name.startswith("spare_"):
        return "spare flops"
    if name not in old or name not in new:
        return "in one release only"
    before, after = old[name], new[name]
    if not FLOP.match(before["cell"]):
        return "lockup latches"
    if before["gate"] and after["gate"]:
        return "gated in both"
    if before["gate"]:
        return "gated in the older only"
    if not after["gate"]:
        return "free-running in both"
    if before["hold"] and not after["hold"]:
        return "newly gated, hold path removed"
    return "newly gated, hold path kept"


def mw(value):
    return f"{value * 1e3:.3f}"


def signed(value):
    return f"{value * 1e3:+.3f}"


def totals(registers, names=None):
    sums = collections.defaultdict(float)
    for name, register in registers.items():
        if names is None or name in names:
            for label, value in register["parts"].items():
                sums[label] += value
    return sums


def main():
    parser = argparse.ArgumentParser()
    for side in ("old", "new"):
        parser.add_argument(f"--{side}-run", required=True, help="sign-off power run folder")
        parser.add_argument(f"--{side}-steps", required=True, help="table of register_power.tcl on that run")
        parser.add_argument(f"--{side}-netlist", required=True, help="final netlist of that layout")
    parser.add_argument("--old-name", default="1.1")
    parser.add_argument("--new-name", default="1.2")
    parser.add_argument("--groups", type=int, default=8, help="register groups listed by change at the D pins")
    parser.add_argument("--tsv", help="one line per register with its class and parts")
    arguments = parser.parse_args()

    old = Release(arguments.old_name, arguments.old_run, arguments.old_steps, arguments.old_netlist)
    new = Release(arguments.new_name, arguments.new_run, arguments.new_steps, arguments.new_netlist)
    names = sorted(set(old.registers) | set(new.registers))
    classes = {name: class_of(name, old.registers, new.registers) for name in names}
    columns = [old.name, new.name]

    # SPLIT BY PART
    before, after = totals(old.registers), totals(new.registers)
    labels = [label for label, _, _ in PARTS]
    rows = []
    for label in labels + ["Q net switching", "leakage"]:
        rows.append([label, mw(before[label]), mw(after[label]), signed(after[label] - before[label])])
        if label == labels[-1]:
            internal = [sum(side[part] for part in labels) for side in (before, after)]
            rows.append(["**internal beyond the clock edge**", mw(internal[0]), mw(internal[1]),
                         signed(internal[1] - internal[0])])
    group = [sum(side.values()) for side in (before, after)]
    rows.append(["**registers beyond the clock edge**", mw(group[0]), mw(group[1]), signed(group[1] - group[0])])
    print(table(["Part"] + [f"{name} (mW)" for name in columns] + ["Change (mW)"], rows))
    print()

    # SPLIT BY CLASS
    rows = []
    for name in CLASSES:
        members = {member for member, found in classes.items() if found == name}
        if not members:
            continue
        sides = [totals(release.registers, members) for release in (old, new)]
        counts = [sum(member in release.registers for member in members) for release in (old, new)]
        data = [side["D pin toggles"] for side in sides]
        levels = [sum(side[label] for label in LEVEL_PARTS) for side in sides]
        whole = [sum(side.values()) for side in sides]
        rest = (whole[1] - whole[0]) - (data[1] - data[0]) - (levels[1] - levels[0])
        rows.append([name, f"{counts[0]:,}", f"{counts[1]:,}", mw(data[0]), mw(data[1]), mw(levels[0]),
                     mw(levels[1]), signed(rest), signed(whole[1] - whole[0])])
    print(table(["Class", f"Flops {columns[0]}", f"Flops {columns[1]}", f"D pins {columns[0]}", f"D pins {columns[1]}",
                 f"Levels {columns[0]}", f"Levels {columns[1]}", "Other change", "Change (mW)"], rows))
    print()

    # GROUPS BY CHANGE AT THE D PINS
    by_group = collections.defaultdict(lambda: {"flops": 0, "power": [0.0, 0.0], "density": [0.0, 0.0],
                                                "rate": [0.0, 0.0], "timed": [0, 0]})
    for name in names:
        if name not in old.registers or name not in new.registers:
            continue
        entry = by_group[group_of(new.registers[name]["instance"])]
        entry["flops"] += 1
        for index, release in enumerate((old, new)):
            register = release.registers[name]
            entry["power"][index] += register["parts"]["D pin toggles"]
            entry["density"][index] += register["d_density"]
            if register["period"]:
                entry["rate"][index] += register["d_density"] * register["period"]
                entry["timed"][index] += 1
    ranked = sorted(by_group.items(), key=lambda item: -abs(item[1]["power"][1] - item[1]["power"][0]))
    rows = []
    for name, entry in ranked[:arguments.groups]:
        rates = [f"{entry['rate'][index] / entry['timed'][index]:.3f}" if entry["timed"][index] else "-"
                 for index in range(2)]
        energies = [f"{entry['power'][index] / entry['density'][index] * 1e15:.1f}" if entry["density"][index] else "-"
                    for index in range(2)]
        rows.append([name, f"{entry['flops']:,}", *rates, *energies, mw(entry["power"][0]), mw(entry["power"][1])])
    print(table(["Group", "Flops", f"D toggles/cycle {columns[0]}", f"D toggles/cycle {columns[1]}",
                 f"fJ/toggle {columns[0]}", f"fJ/toggle {columns[1]}", f"D pins {columns[0]} (mW)",
                 f"D pins {columns[1]} (mW)"], rows))

    if arguments.tsv:
        with open(arguments.tsv, "w") as channel:
            parts = labels + ["Q net switching", "leakage"]
            channel.write("\t".join(["register", "class", "release", "instance", "cell", "gate", "hold",
                                     "d_density"] + parts) + "\n")
            for name in names:
                for release in (old, new):
                    register = release.registers.get(name)
                    if register is None:
                        continue
                    values = [name, classes[name], release.name, register["instance"], register["cell"],
                              register["gate"] or "", int(register["hold"]), register["d_density"]]
                    values += [register["parts"][part] for part in parts]
                    channel.write("\t".join(str(value) for value in values) + "\n")


if __name__ == "__main__":
    main()
