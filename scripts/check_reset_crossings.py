#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_sync_stages import (CheckError, Cell, Design, add_pin, classify, compact, display,  # noqa: E402
                               glob_pattern, read_constraints, read_liberty_groups, read_netlist,
                               reduce_function)

SLAVE_RESET = "rst_cfg_n"
CORE_RESET = "rst_core_n"
SLAVE_CLOCK = "clk_cfg"
CORE_CLOCK = "clk_core"

RULES = {
    "A": "rule A (slave reset into the core)",
    "B": "rule B (core reset into the slave)",
}

# EXEMPTIONS
# A first stage is accepted only while it drives its next stage alone. A held word is accepted only while every
# other element that reads it also reads the second stage of the core reset synchronizer on clk_cfg.
CORE_SEEN = "u_cfg.u_core_reset_sync.stage2"
EXEMPTIONS = [
    ("u_cfg.reset_request", "A", "stage",
     "first flop of the slave's synchronous reset, which samples the slave reset synchronizer"),
    ("u_cfg.u_core_reset_sync.stage1", "B", "stage",
     "first flop of the core reset synchronizer on clk_cfg, which samples the core reset"),
    ("u_cfg.u_answer_sync.stage1", "B", "stage",
     "first flop of the synchronizer that takes response_valid onto clk_cfg"),
    ("u_cfg.u_took_sync.stage1", "B", "stage",
     "first flop of the synchronizer that reads back the handshake of ready_core"),
    ("u_cfg.captured_rdata[*]", "B", "word",
     "read data held from the core, used only two edges later while the core reset synchronizer shows the core up"),
    ("u_cfg.captured_code[*]", "B", "word",
     "answer code held from the core, used only two edges later while the core reset synchronizer shows the core up"),
]


# LIBERTY
# The cells as the synchronizer check reads them, with the functions of the state outputs kept, since the value
# that a clear or preset leaves on each output is needed here.
def read_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty_groups(path)
        types = {group.arguments[0]: group for group in library.children("type")}
        for group in library.children("cell"):
            cell = Cell(group.arguments[0])
            local_types = dict(types)
            local_types.update({item.arguments[0]: item for item in group.children("type")})
            for pin_group in group.children("pg_pin"):
                cell.power_pins.add(pin_group.arguments[0])
            for pin_group in group.children("pin"):
                for name in pin_group.arguments:
                    add_pin(cell, pin_group, name, pin_group.get("direction"))
            for bus in group.children("bus"):
                bus_type = local_types.get(bus.get("bus_type"))
                if bus_type is None:
                    raise CheckError(f"{path}: bus {bus.arguments[0]} of {cell.name} has no type")
                first, last = int(bus_type.get("bit_from")), int(bus_type.get("bit_to"))
                step = 1 if last >= first else -1
                bits = [f"{bus.arguments[0]}[{index}]" for index in range(first, last + step, step)]
                cell.buses[bus.arguments[0]] = bits
                for bit in bits:
                    add_pin(cell, bus, bit, bus.get("direction"))
            functions = {pin.name: pin.function for pin in cell.outputs()}
            classify(cell, group)
            cell.state = None
            states = group.children("ff") or group.children("latch")
            if states and cell.kind in ("flop", "latch"):
                state = states[0]
                cell.state = {
                    "variables": state.arguments,
                    "both": (state.get("clear_preset_var1"), state.get("clear_preset_var2")),
                    "outputs": {name: function for name, function in functions.items() if function is not None},
                }
            cells[cell.name] = cell
    return cells


# RESET ASSERTION
# The reset pin is set to one value with every other input and every register unknown, and the known values are
# carried through the gates and through every clear or preset that they force. A register whose clear or preset is
# then active is asserted at once by that pin. The pin's active value is the one that asserts any register.
def assertion(design, port):
    if port not in design.port_bits or design.netlist.directions[design.port_bits[port]] != "input":
        raise CheckError(f"the netlist has no input {port}")
    start = design.net(port)
    if start in design.constant:
        raise CheckError(f"{port} is constant in this mode")
    found = {}
    for value in (0, 1):
        asserted = simulate(design, start, value)
        if asserted:
            found[value] = asserted
    if len(found) != 1:
        raise CheckError(f"{port} asserts no register at once" if not found
                         else f"{port} asserts registers at once at both values")
    return next(iter(found.values()))


def simulate(design, start, value):
    known = dict(design.constant)
    known[start] = value
    asserted = set()
    queue = [start]

    def pins(index):
        return {pin: known[net] for pin, net in design.inputs[index].items() if net in known}

    def settle(net, level):
        if net not in known:
            known[net] = level
            queue.append(net)

    while queue:
        net = queue.pop()
        for load in design.loads[net]:
            if load[0] != "pin":
                continue
            index = load[1]
            cell = design.cell(index)
            if cell.kind == "comb":
                for output, output_net in design.outputs[index].items():
                    if output_net not in known:
                        level, _, _ = cell.reduce(output, pins(index))
                        if level is not None:
                            settle(output_net, level)
            elif cell.kind in ("flop", "latch") and index not in asserted:
                levels = pins(index)
                clear = cell.clear_expression is not None and reduce_function(cell.clear_expression, levels)[0] == 1
                preset = cell.preset_expression is not None and \
                    reduce_function(cell.preset_expression, levels)[0] == 1
                if not clear and not preset:
                    continue
                asserted.add(index)
                state = state_values(cell, clear, preset)
                if state is None:
                    continue
                for output, output_net in design.outputs[index].items():
                    function = cell.state["outputs"].get(output)
                    if function is not None:
                        level, _, _ = reduce_function(function, state)
                        if level is not None:
                            settle(output_net, level)
    return asserted


def state_values(cell, clear, preset):
    variables = cell.state["variables"]
    if clear and preset:
        codes = {"L": 0, "H": 1}
        values = [codes.get(code) for code in cell.state["both"]]
        if None in values:
            return None
    else:
        values = [0, 1] if clear else [1, 0]
    return dict(zip(variables, values))


# CHECK
class Crossings:
    def __init__(self, design):
        self.design = design
        design.interned = {}
        design.find_scan_paths()
        self.clock_ports = {}
        for role, clock in (("slave", SLAVE_CLOCK), ("core", CORE_CLOCK)):
            ports = design.constraints.clocks.get(clock)
            if not ports:
                raise CheckError(f"the constraints create no clock {clock} on a port")
            self.clock_ports[role] = set(ports)
        self.slave = assertion(design, SLAVE_RESET)
        self.core = assertion(design, CORE_RESET)
        self.elements = {index: register for index, register in design.active.items()}
        self.slave_clocked = {index for index, register in self.elements.items()
                              if register.root in self.clock_ports["slave"]}
        if not self.slave_clocked & self.slave:
            raise CheckError(f"{SLAVE_RESET} asserts no element on {SLAVE_CLOCK}")
        self.findings = []
        self.exempted = []
        self.word_readers = None

    def name(self, index):
        return display(self.design.instances[index].name)

    def clock_name(self, index):
        root = self.elements[index].root
        for clock, ports in self.design.constraints.clocks.items():
            if root in ports:
                return clock
        return root

    def fan_in(self, index, members, memo):
        def leaf(driver):
            if driver is not None and driver[0] == "pin" and driver[1] in members:
                return frozenset({driver[1]})
            return frozenset()
        register = self.elements[index]
        return frozenset().union(*(self.design.cone(self.design.inputs[index][pin], leaf, memo)
                                   for pin in register.data_pins))

    # Lockup latches and other elements on scan paths alone sample nothing in this mode.
    def receivers(self):
        scan = {register.index for register in self.design.scan_elements}
        return [index for index in self.elements if index not in scan]

    def run(self):
        # RULE A
        memo = {}
        sources_a = {}
        for index in self.receivers():
            if index in self.slave:
                continue
            sources = self.fan_in(index, self.slave, memo)
            if sources:
                sources_a[index] = sources

        # Elements on clk_cfg that the slave reset leaves alone, and what each reads of them.
        chain = self.slave_clocked - self.slave
        memo = {}
        readers = {}
        for index in self.receivers():
            if index in self.slave:
                continue
            for source in self.fan_in(index, chain, memo):
                readers.setdefault(source, []).append(index)
        self.outside = {}
        pending = []
        for source, targets in readers.items():
            for target in sorted(targets, key=self.name):
                if target not in self.slave_clocked:
                    self.outside[source] = target
                    pending.append(source)
                    break
        while pending:
            target = pending.pop()
            for source in readers:
                if source not in self.outside and target in readers[source]:
                    self.outside[source] = self.outside[target]
                    pending.append(source)

        for index, sources in sources_a.items():
            if index not in self.slave_clocked:
                self.add("A", index, sources, f"on {self.clock_name(index)}")
            elif index in self.outside:
                reached = self.outside[index]
                self.add("A", index, sources, f"reaches {self.name(reached)} on {self.clock_name(reached)}")

        # RULE B
        memo = {}
        for index in self.receivers():
            if index not in self.slave_clocked or index in self.core:
                continue
            sources = self.fan_in(index, self.core, memo)
            if sources:
                self.add("B", index, sources, None)

        for found in (self.findings, self.exempted):
            found.sort(key=lambda item: (item["rule"], natural(item["name"])))

    def add(self, rule, index, sources, detail):
        finding = {"rule": rule, "index": index, "name": self.name(index), "sources": sources, "detail": detail}
        for pattern, exempt_rule, kind, reason in EXEMPTIONS:
            if exempt_rule != rule or not glob_pattern(pattern).fullmatch(finding["name"]):
                continue
            problem = self.first_stage(index) if kind == "stage" else self.held_word(index)
            if problem is None:
                finding["reason"] = reason
                self.exempted.append(finding)
                return
            finding["detail"] = f"listed as {'a first stage' if kind == 'stage' else 'a held word'} but {problem}"
        self.findings.append(finding)

    def loads(self, index):
        design = self.design
        found = []
        for net in self.elements[index].outputs:
            for load in design.terminal_loads(net):
                if not design.scan_load(load):
                    found.append(load)
        return found

    def first_stage(self, index):
        register = self.elements[index]
        loads = self.loads(index)
        stages = []
        others = []
        for load in loads:
            target = self.elements.get(load[1]) if load[0] == "pin" else None
            if target is not None and target.cell.kind == "flop" and load[2] in target.data_pins \
                    and (target.root, target.falling) == (register.root, register.falling):
                stages.append(target.index)
            else:
                others.append(f"port {load[1]}" if load[0] == "port" else f"{self.name(load[1])}/{load[2]}")
        if len(stages) == 1 and not others:
            return None
        return "drives " + (", ".join([self.name(stage) for stage in stages] + others) or "nothing")

    def held_word(self, index):
        qualifier = [other for other in self.elements if self.name(other) == CORE_SEEN]
        if len(qualifier) != 1:
            return f"the netlist holds no single {CORE_SEEN}"
        if self.word_readers is None:
            words = {other for other in self.elements
                     if any(kind == "word" and glob_pattern(pattern).fullmatch(self.name(other))
                            for pattern, _, kind, _ in EXEMPTIONS)}
            self.word_readers = {}
            memo = {}
            for reader in self.receivers():
                for word in self.fan_in(reader, words, memo):
                    self.word_readers.setdefault(word, []).append(reader)
        readers = [reader for reader in self.word_readers.get(index, []) if reader != index]
        if not readers:
            return "drives no element"
        memo = {}
        unqualified = [reader for reader in readers if not self.fan_in(reader, set(qualifier), memo)]
        if not unqualified:
            return None
        return f"{compact(self.name(reader) for reader in unqualified)} read it without {CORE_SEEN}"

    def line(self, finding):
        text = f"{finding['name']}: rule {finding['rule']} from {compact(self.name(s) for s in finding['sources'])}"
        return text + (f", {finding['detail']}" if finding.get("detail") else "")

    def report(self):
        design = self.design
        counts = {}
        for index in self.elements:
            clock = self.clock_name(index)
            counts[clock] = counts.get(clock, 0) + 1
        print("elements by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items())))
        if design.inactive:
            print(f"elements with a constant clock, not read: {len(design.inactive)}")
        slave_side = len(self.slave & set(self.elements))
        print(f"slave reset ({SLAVE_RESET}) asserts at once: {slave_side} elements, "
              + compact(self.name(index) for index in self.slave if index in self.elements))
        core_side = self.core & self.slave_clocked
        print(f"core reset ({CORE_RESET}) asserts at once: {len(self.core & set(self.elements))} elements, "
              f"on {SLAVE_CLOCK}: " + compact(self.name(index) for index in core_side))
        both = self.slave & self.core
        if both:
            print("asserted by both resets: " + compact(self.name(index) for index in both))
        for finding in self.exempted:
            print(f"EXEMPT {self.line(finding)} ({finding['reason']})")
        for finding in self.findings:
            print(f"FAIL {self.line(finding)}")
        rule_a = sum(finding["rule"] == "A" for finding in self.findings)
        rule_b = len(self.findings) - rule_a
        print(f"reset crossings: {len(self.findings)} findings ({RULES['A']}: {rule_a}, {RULES['B']}: {rule_b}), "
              f"{len(self.exempted)} exempt")
        return len(self.findings)


# CASE
# The elements of every finding and exemption, with the gates between their sources and them, the whole clock and
# reset cones of each, and for rule A one element of the core that a finding reaches. A gate input that comes from
# outside the case is driven by a stand-in flop cut_N on clk_core without a reset, or is written as its constant.
class Cut:
    def __init__(self, crossings, patterns):
        self.crossings = crossings
        self.design = crossings.design
        self.kept = set()
        self.registers = set()
        chosen = [finding for finding in crossings.findings
                  if not patterns or any(glob_pattern(pattern).fullmatch(finding["name"]) for pattern in patterns)]
        for pattern in patterns:
            if not any(glob_pattern(pattern).fullmatch(finding["name"]) for finding in chosen):
                raise CheckError(f"no finding matches {pattern}")
        for finding in chosen + crossings.exempted:
            self.take_register(finding["index"])
            for source in finding["sources"]:
                self.take_register(source)
                self.take_path(source, finding["index"])
            reached = crossings.outside.get(finding["index"]) if finding["rule"] == "A" else None
            current = finding["index"]
            while reached is not None and current != reached:
                following = self.step_towards(current, reached)
                self.take_register(following)
                self.take_path(current, following)
                current = following
        for finding in crossings.exempted:
            for load in crossings.loads(finding["index"]):
                if load[0] == "pin" and load[1] in crossings.elements:
                    self.take_register(load[1])
                    self.take_path(finding["index"], load[1])

    def step_towards(self, current, reached):
        crossings = self.crossings
        memo = {}
        if current in crossings.fan_in(reached, {current}, memo):
            return reached
        chain = crossings.slave_clocked - crossings.slave
        for index in sorted(chain, key=crossings.name):
            if crossings.outside.get(index) == reached and current in crossings.fan_in(index, {current}, {}):
                return index
        raise CheckError(f"no path from {crossings.name(current)} to {crossings.name(reached)}")

    def driver_index(self, net):
        driver = self.design.driver(net)
        return driver[1] if driver and driver[0] == "pin" else None

    def take_cone(self, net, through):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in self.design.constant:
                continue
            seen.add(current)
            index = self.driver_index(current)
            if index is None:
                continue
            kind = self.design.cell(index).kind
            if kind == "comb":
                self.kept.add(index)
                stack.extend(self.design.inputs[index].values())
            elif index in self.crossings.elements:
                found.append(index)
                if through:
                    self.take_register(index)
        return found

    def take_register(self, index):
        if index in self.registers:
            return
        self.registers.add(index)
        self.kept.add(index)
        register = self.crossings.elements[index]
        for pin in register.clock_pins:
            self.take_cone(self.design.inputs[index][pin], True)
        for pin in register.clear_pins:
            self.take_cone(self.design.inputs[index][pin], True)

    # The gates on live paths from the source's outputs to the target's data pins.
    def take_path(self, source, target):
        design = self.design
        outputs = set(self.crossings.elements[source].outputs)
        memo = {}

        def reaches(net):
            if net in memo:
                return memo[net]
            memo[net] = False
            if net in outputs:
                memo[net] = True
                return True
            index = self.driver_index(net)
            if index is None or design.cell(index).kind != "comb" or net in design.constant:
                return False
            hit = False
            for output, output_net in design.outputs[index].items():
                if output_net != net:
                    continue
                _, support, _ = design.reduce(index, output)
                for pin in support:
                    if reaches(design.inputs[index][pin]):
                        hit = True
            if hit:
                self.kept.add(index)
            memo[net] = hit
            return hit

        register = self.crossings.elements[target]
        if not any([reaches(design.inputs[target][pin]) for pin in register.data_pins]):
            raise CheckError(f"no path from {self.crossings.name(source)} to {self.crossings.name(target)}")

    def write(self, path, header):
        design = self.design
        netlist = design.netlist
        clock = design.net(sorted(self.crossings.clock_ports["core"])[0])
        inputs = set()
        stand_ins = {}
        ties = []
        nets = set()
        lines = []
        for index in sorted(self.kept, key=lambda item: design.instances[item].name):
            instance = design.instances[index]
            connections = []
            for pin, net in list(design.inputs[index].items()) + list(design.outputs[index].items()):
                driver = design.driver(net)
                if pin in design.inputs[index] and driver[0] == "pin" and driver[1] not in self.kept:
                    if not design.inputs[driver[1]]:
                        if driver[1] not in ties:
                            ties.append(driver[1])
                    elif net in design.constant:
                        connections.append(f".{pin}(1'b{design.constant[net]})")
                        continue
                    else:
                        stand_ins.setdefault(net, len(stand_ins))
                elif driver[0] == "port":
                    inputs.add(driver[1])
                nets.add(net)
                connections.append(f".{pin}({self.reference(net)})")
            lines.append(f"  {instance.cell} {verilog_name(instance.name)} (" + ", ".join(connections) + ");")

        # TIES AND STAND-INS
        for index in ties:
            instance = design.instances[index]
            connections = ", ".join(f".{pin}({self.reference(net)})" for pin, net in design.outputs[index].items())
            lines.append(f"  {instance.cell} {verilog_name(instance.name)} ({connections});")
        if stand_ins:
            inputs.add(design.net_names[clock])
            lines.append("  sg13g2_tiehi cut_tie (.L_HI(cut_high));")
        for net, position in sorted(stand_ins.items(), key=lambda item: item[1]):
            lines.append(f"  sg13g2_dfrbpq_1 cut_{position} (.Q({self.reference(net)}), "
                         f".CLK({self.reference(clock)}), .D(cut_high), .RESET_B(cut_high));")

        # MODULE
        ports = sorted({design.port_bits[bit] for bit in inputs})
        text = [f"// {line}" for line in header]
        text.append(f"module reset_crossings_case ({', '.join(verilog_name(port) for port in ports)});")
        for port in ports:
            width = f"[{netlist.ranges[port][0]}:{netlist.ranges[port][1]}] " if port in netlist.ranges else ""
            text.append(f"  input {width}{verilog_name(port)};")
        port_nets = {design.net_ids[bit] for port in ports for bit in netlist.bits(port)}
        wires = sorted(design.net_names[net] for net in nets
                       if net not in port_nets and design.driver(net)[0] != "const")
        text.extend(f"  wire {verilog_name(wire)};" for wire in wires)
        if stand_ins:
            text.append("  wire cut_high;")
        text.append("")
        text.extend(lines)
        text.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        return len(lines)

    def reference(self, net):
        name = self.design.net_names[net]
        if name in ("1'b0", "1'b1"):
            return name
        bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bus and bus.group(1) in self.design.netlist.ranges:
            return f"{verilog_name(bus.group(1))}[{bus.group(2)}]"
        return verilog_name(name)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(
        description=f"Checks a flat gate-level netlist for reset crossings between the control slave's reset "
                    f"({SLAVE_RESET}) and the core reset ({CORE_RESET}).")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell library, repeated for each file")
    parser.add_argument("--sdc", required=True, help="functional-mode constraints")
    parser.add_argument("--cut", help="write the elements of the findings, with their cones, to this netlist")
    parser.add_argument("--keep", action="append", default=[],
                        help="findings to put in the case, by pattern, repeated (every finding if none)")
    parser.add_argument("--origin", help="name of the netlist in the case's header, if the file read is a copy")
    arguments = parser.parse_args()
    try:
        for path in [arguments.netlist, arguments.sdc] + arguments.liberty:
            with open(path):
                pass
        cells = read_cells(arguments.liberty)
        netlist = read_netlist(arguments.netlist)
        design = Design(netlist, cells, read_constraints(arguments.sdc, netlist))
        crossings = Crossings(design)
        crossings.run()
        failed = crossings.report()
        if arguments.cut:
            with open(arguments.netlist, "rb") as handle:
                digest = hashlib.md5(handle.read()).hexdigest()
            origin = arguments.origin or arguments.netlist
            header = [f"Generated by make reset-crossings-case (scripts/check_reset_crossings.py --cut) from {origin} "
                      f"(md5 {digest}).",
                      "The elements of the findings "
                      + (", ".join(arguments.keep) if arguments.keep else "(all)")
                      + " and of every exemption there, the gates between them and their sources, and their clock "
                      "and reset cones.",
                      "A gate input from outside the case is driven by a stand-in flop cut_N without a reset."]
            count = Cut(crossings, arguments.keep).write(arguments.cut, header)
            print(f"{arguments.cut}: {count} cells")
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    except OSError as error:
        print(f"ERROR cannot read {error.filename}: {error.strerror}", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
