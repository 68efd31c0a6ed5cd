#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_sync_stages import CheckError, Design, display, read_cells, read_constraints, read_netlist  # noqa: E402

STAND_IN = "sg13g2_dfrbpq_1"
TIE = "sg13g2_tiehi"


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


class Cut:
    def __init__(self, design, stage_name, depth):
        self.design = design
        matches = [index for index, instance in enumerate(design.instances)
                   if stage_name in (instance.name, display(instance.name))]
        if len(matches) != 1:
            raise CheckError(f"{stage_name} names {len(matches)} instances")
        self.stage = design.active[matches[0]]
        self.kept = set()
        self.take_chain()
        self.take_fanout(depth)

    def driver_index(self, net):
        driver = self.design.driver(net)
        return driver[1] if driver and driver[0] == "pin" else None

    def take_cone(self, net, through_registers):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            index = self.driver_index(current)
            if index is None:
                continue
            kind = self.design.cell(index).kind
            if kind == "comb":
                self.kept.add(index)
                stack.extend(self.design.inputs[index].values())
            elif index in self.design.active:
                found.append(index)
                if kind == "gate" and through_registers:
                    self.kept.add(index)
                    stack.append(self.design.inputs[index][self.design.cell(index).gate_clock])
        return found

    def take_register(self, index):
        self.kept.add(index)
        register = self.design.active[index]
        for pin in register.clock_pins:
            for divider in self.take_cone(self.design.inputs[index][pin], True):
                self.take_register(divider)
        drivers = []
        for pin in register.clear_pins:
            drivers.extend(self.take_cone(self.design.inputs[index][pin], False))
        return drivers

    def take_chain(self):
        pending = [self.stage.index]
        chain = set()
        while pending:
            index = pending.pop()
            if index in chain:
                continue
            chain.add(index)
            register = self.design.active[index]
            for driver in self.take_register(index):
                if driver not in self.kept:
                    self.take_register(driver)
            for pin in register.data_pins:
                for source in self.take_cone(self.design.inputs[index][pin], False):
                    if self.design.active[source].domain == register.domain:
                        pending.append(source)

    def take_fanout(self, depth):
        self.next_stage = None
        self.gates = []
        level = list(self.stage.outputs)
        for step in range(depth):
            following = []
            for net in level:
                for load in self.design.loads[net]:
                    if load[0] != "pin":
                        continue
                    index, pin = load[1], load[2]
                    register = self.design.active.get(index)
                    if register is not None and step == 0 and pin in register.data_pins:
                        if self.next_stage is not None:
                            raise CheckError(f"{display(self.stage.instance.name)} drives two registers")
                        self.next_stage = index
                        self.take_register(index)
                    elif self.design.cell(index).kind == "comb":
                        self.kept.add(index)
                        if step == 0:
                            self.gates.append((index, pin))
                        following.extend(self.design.outputs[index].values())
            level = following
        if self.next_stage is None:
            raise CheckError(f"{display(self.stage.instance.name)} drives no register of its own")

    def write(self, path, header, moved):
        design = self.design
        netlist = design.netlist
        next_net = next(iter(design.outputs[self.next_stage].values()))
        rewired = set(self.gates) if moved else set()
        stage_clock = design.inputs[self.stage.index][self.stage.clock_pins[0]]
        inputs = set()
        cuts = {}
        ties = []
        nets = set()
        lines = []
        for index in sorted(self.kept, key=lambda item: design.instances[item].name):
            instance = design.instances[index]
            register = design.active.get(index)
            clock = design.inputs[index][register.clock_pins[0]] if register and register.clock_pins else stage_clock
            connections = []
            for pin, net in list(design.inputs[index].items()) + list(design.outputs[index].items()):
                if (index, pin) in rewired:
                    net = next_net
                nets.add(net)
                connections.append(f".{pin}({self.reference(net)})")
                driver = design.driver(net)
                if pin not in design.inputs[index] or driver[0] == "const":
                    continue
                if driver[0] == "port":
                    inputs.add(driver[1])
                elif not design.inputs[driver[1]]:
                    if driver[1] not in ties:
                        ties.append(driver[1])
                elif driver[1] not in self.kept:
                    cuts.setdefault(net, clock)
            lines.append(f"  {instance.cell} {verilog_name(instance.name)} (" + ", ".join(connections) + ");")

        # TIES AND STAND-INS
        for index in ties:
            instance = design.instances[index]
            connections = ", ".join(f".{pin}({self.reference(net)})" for pin, net in design.outputs[index].items())
            lines.append(f"  {instance.cell} {verilog_name(instance.name)} ({connections});")
        if cuts:
            lines.append(f"  {TIE} cut_tie (.L_HI(cut_high));")
        for position, (net, clock) in enumerate(sorted(cuts.items(), key=lambda item: design.net_names[item[0]])):
            lines.append(f"  {STAND_IN} cut_{position} (.Q({self.reference(net)}), .CLK({self.reference(clock)}), "
                         f".D(cut_high), .RESET_B(cut_high));")

        # MODULE
        ports = sorted({design.port_bits[bit] for bit in inputs})
        text = [f"// {header}",
                "// Every net cut from the rest of the block is driven by a flop cut_N on the clock of the cell that "
                "reads it.",
                f"module sync_case ({', '.join(ports)});"]
        for port in ports:
            width = f"[{netlist.ranges[port][0]}:{netlist.ranges[port][1]}] " if port in netlist.ranges else ""
            text.append(f"  input {width}{verilog_name(port)};")
        port_nets = {design.net_ids[bit] for port in ports for bit in netlist.bits(port)}
        wires = sorted(design.net_names[net] for net in nets
                       if net not in port_nets and design.driver(net)[0] != "const")
        text.extend(f"  wire {verilog_name(wire)};" for wire in wires)
        if cuts:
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


def main():
    parser = argparse.ArgumentParser(
        description="Cuts a first synchronizer stage, its chain, clock and reset drivers and the first gates behind "
                    "it out of a gate-level netlist, as a small failing case and a passing twin.")
    parser.add_argument("netlist")
    parser.add_argument("--origin", help="name of the netlist in the header line, if the file read is a copy")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--stage", required=True, help="the first stage, as the check names it")
    parser.add_argument("--depth", type=int, default=2, help="levels of gates kept behind the first stage")
    parser.add_argument("--out", required=True, help="the case, whose gates read the first stage")
    parser.add_argument("--moved", help="the twin, whose gates read the second stage")
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist, "rb") as handle:
            digest = hashlib.md5(handle.read()).hexdigest()
        netlist = read_netlist(arguments.netlist)
        design = Design(netlist, read_cells(arguments.liberty), read_constraints(arguments.sdc, netlist))
        cut = Cut(design, arguments.stage, arguments.depth)
        origin = arguments.origin or arguments.netlist
        for path, moved in ((arguments.out, False), (arguments.moved, True)):
            if path is None:
                continue
            header = (f"Generated by scripts/sync_case.py from {origin} (md5 {digest}): {arguments.stage}, its "
                      f"synchronizer, clock and reset drivers and {arguments.depth} levels of gates behind it")
            header += ", with the gates moved to the second stage." if moved else "."
            count = cut.write(path, header, moved)
            print(f"{path}: {count} cells")
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    except OSError as error:
        print(f"ERROR cannot read {error.filename}: {error.strerror}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
