#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys

# Each leaf gets 8 words of 1024 bits, with a one in a bit at a rate of 1/2, 1/4, 3/4, 1/8, 7/8, 1/16, 15/16 and 1/2,
# so that conditions on wide compares also see both values.
# A pin whose cone reads other leaves than before is compared again on 32 times as many words, which settles
# conditions as narrow as a 5-bit count compare behind a pointer compare.
SEGMENT = 1024
DEEP_SEGMENT = 32768
RATES = [(1, False), (2, False), (2, True), (3, False), (3, True), (4, False), (4, True), (1, False)]
WIDTH = SEGMENT * len(RATES)
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


# LIBERTY

def liberty_cells(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.!\[\]\-+*\']+(?::\d+\])?|[{}();:,]', text)
        position = 0

        def group():
            nonlocal position
            node = {"attributes": {}, "groups": []}
            while position < len(tokens):
                token = tokens[position]
                if token == "}":
                    position += 1
                    return node
                name = token
                position += 1
                if tokens[position] == ":":
                    value = tokens[position + 1]
                    position += 2
                    if tokens[position] == ";":
                        position += 1
                    node["attributes"][name] = value.strip('"')
                elif tokens[position] == "(":
                    arguments = []
                    position += 1
                    while tokens[position] != ")":
                        if tokens[position] != ",":
                            arguments.append(tokens[position].strip('"'))
                        position += 1
                    position += 1
                    if tokens[position] == "{":
                        position += 1
                        child = group()
                        child["type"] = name
                        child["arguments"] = arguments
                        node["groups"].append(child)
                    elif tokens[position] == ";":
                        position += 1
                    else:
                        fail(f"{path}: unexpected token {tokens[position]} after {name}")
                else:
                    fail(f"{path}: unexpected token {tokens[position]} after {name}")
            return node

        if tokens[0] != "library":
            fail(f"{path} is not a Liberty library")
        position = 5
        library = group()
        for cell in library["groups"]:
            if cell["type"] != "cell":
                continue
            pins = {}
            sequential = False
            for child in cell["groups"]:
                if child["type"] in ("ff", "latch", "statetable", "memory") or "clock_gating_integrated_cell" in cell["attributes"]:
                    sequential = True
                if child["type"] == "pin":
                    for pin in child["arguments"]:
                        pins[pin] = {"direction": child["attributes"].get("direction"),
                                     "function": child["attributes"].get("function")}
                if child["type"] == "bus":
                    for pin_group in child["groups"]:
                        if pin_group["type"] == "pin":
                            for pin in pin_group["arguments"]:
                                bits = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin)
                                if bits:
                                    low, high = sorted((int(bits.group(2)), int(bits.group(3))))
                                    for bit in range(low, high + 1):
                                        pins[f"{bits.group(1)}[{bit}]"] = {"direction": pin_group["attributes"].get(
                                            "direction", child["attributes"].get("direction")), "function": None}
                                    continue
                                pins[pin] = {"direction": pin_group["attributes"].get("direction", child["attributes"].get("direction")),
                                             "function": None}
                    pins[child["arguments"][0]] = {"direction": child["attributes"].get("direction"), "function": None,
                                                   "bus": True}
            cells[cell["arguments"][0]] = {"pins": pins, "sequential": sequential,
                                           "macro": cell["arguments"][0].startswith("RM_")}
    return cells


# FUNCTIONS

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    def xor_term():
        node = and_term()
        while peek() == "^":
            take()
            node = ("xor", node, and_term())
        return node

    def and_term():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            node = ("not", unary())
        elif peek() == "(":
            take()
            node = expression()
            if take() != ")":
                raise ValueError(text)
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values, mask=MASK):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# NETLIST

def tokens_of(text):
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bh][0-9a-fA-FxzXZ]+|[(),;.]", text)


def read_netlist(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    ports = {}
    instances = {}
    for statement in statements:
        body = statement.strip()
        if not body or body.startswith("endmodule") and body == "endmodule":
            continue
        if body.startswith("module "):
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        words = body.split()
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", body)
            if not match:
                fail(f"{path}: cannot read the port declaration '{body[:80]}'")
            direction, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            fail(f"{path}: assignments are not read ('{body[:80]}')")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, flags=re.S)
        if not match:
            fail(f"{path}: cannot read '{body[:80]}'")
        master, name, connections = match.groups()
        if master not in cells:
            fail(f"{path}: cell {master} is not in the Liberty")
        name = name.lstrip("\\")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            value = value.strip()
            if value.startswith("{"):
                nets = [net.strip().lstrip("\\") for net in value[1:-1].split(",")]
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            elif value:
                pins[pin] = value.lstrip("\\")
        if connections.count(".") and not pins:
            fail(f"{path}: cannot read the connections of {name}")
        instances[name] = {"master": master, "pins": pins}
    return ports, instances


class Design:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports, self.instances = read_netlist(path, cells)
        self.driver = {}
        for name, instance in self.instances.items():
            cell = cells[instance["master"]]
            for pin, net in instance["pins"].items():
                if pin not in cell["pins"]:
                    fail(f"{path}: {instance['master']} has no pin {pin}")
                if cell["pins"][pin]["direction"] == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.values = {}
        self.deep_values = {}
        self.supports = {}
        self.trees = {}

    def is_leaf_cell(self, master):
        cell = self.cells[master]
        return cell["sequential"] or cell["macro"]

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.cells[master]["pins"][pin]["function"]
            if function is None:
                fail(f"{master}/{pin} has no function")
            self.trees[key] = parse_function(function)
        return self.trees[key]

    def leaf_value(self, key, segment=SEGMENT):
        digest = hashlib.shake_256(f"{key} {segment}".encode()).digest(segment // 8 * 4 * len(RATES))
        words = [int.from_bytes(digest[index * segment // 8:(index + 1) * segment // 8], "little")
                 for index in range(4 * len(RATES))]
        value = 0
        segment_mask = (1 << segment) - 1
        for index, (terms, inverted) in enumerate(RATES):
            word = segment_mask
            for term in range(terms):
                word &= words[4 * index + term]
            if inverted:
                word ^= segment_mask
            value |= word << (segment * index)
        return value

    def value(self, net, deep=False):
        values = self.deep_values if deep else self.values
        segment = DEEP_SEGMENT if deep else SEGMENT
        mask = (1 << (segment * len(RATES))) - 1
        if net in values:
            return values[net]
        visiting = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            if current not in self.driver:
                if re.fullmatch(r"\d+'b[01]", current):
                    values[current] = mask if current.endswith("1") else 0
                    continue
                fail(f"net {current} has no driver")
            instance_name, pin = self.driver[current]
            if instance_name == "port":
                values[current] = self.leaf_value("port " + pin, segment)
                continue
            instance = self.instances[instance_name]
            if self.is_leaf_cell(instance["master"]):
                values[current] = self.leaf_value(f"{instance_name}/{pin}", segment)
                continue
            tree = self.tree(instance["master"], pin)
            inputs = self.tree_pins(tree)
            if any(name not in instance["pins"] for name in inputs):
                fail(f"{instance_name}: an input of {pin} is not connected")
            if expanded:
                visiting.discard(current)
                values[current] = evaluate(tree, {name: values[instance["pins"][name]] for name in inputs}, mask)
                continue
            if current in visiting:
                fail(f"combinational loop through {instance_name}")
            visiting.add(current)
            stack.append((current, True))
            for name in inputs:
                input_net = instance["pins"][name]
                if input_net not in values:
                    if input_net in visiting:
                        fail(f"combinational loop through {instance_name}")
                    stack.append((input_net, False))
        return values[net]

    def support(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.supports:
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.supports[current] = frozenset()
                continue
            instance_name, pin = driver
            if instance_name == "port":
                self.supports[current] = frozenset(["port " + pin])
                continue
            instance = self.instances[instance_name]
            if self.is_leaf_cell(instance["master"]):
                self.supports[current] = frozenset([f"{instance_name}/{pin}"])
                continue
            inputs = [instance["pins"][name] for name in self.tree_pins(self.tree(instance["master"], pin))]
            if expanded:
                self.supports[current] = frozenset().union(*(self.supports[name] for name in inputs))
                continue
            stack.append((current, True))
            stack.extend((name, False) for name in inputs if name not in self.supports)
        return self.supports[net]

    def signature(self, net):
        return (self.value(net), self.support(net))

    @staticmethod
    def tree_pins(tree):
        if tree[0] == "pin":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        return set().union(*(Design.tree_pins(child) for child in tree[1:]))

    def sinks(self):
        result = {}
        for name, instance in self.instances.items():
            if not self.is_leaf_cell(instance["master"]):
                continue
            cell = self.cells[instance["master"]]
            for pin, net in instance["pins"].items():
                if cell["pins"][pin]["direction"] == "input":
                    result[("pin", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                result[("port", port, "")] = port
        return result


def same_function(old, old_net, new, new_net):
    if old.value(old_net) != new.value(new_net):
        return False
    if old.support(old_net) == new.support(new_net):
        return True
    return old.value(old_net, deep=True) == new.value(new_net, deep=True)


# PATCH

def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.$\\\[\]/]+", text) and "{" not in text:
        return "{" + text + "}"
    fail(f"name {text} cannot be written as a Tcl word")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout adds or rewires, left out of the comparison")
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    old = Design(arguments.old, cells)
    new = Design(arguments.new, cells)

    # REGISTER NAMES
    # Synthesis appends the register's inferred kind to its name, which can change with its logic (a set flop that
    # becomes a plain one), so a register of the new netlist takes the layout's name where only that suffix differs.
    def register_name(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    layout_names = {register_name(name): name for name, instance in old.instances.items()
                    if cells[instance["master"]]["sequential"]}
    renamed = {}
    for name in list(new.instances):
        if not cells[new.instances[name]["master"]]["sequential"] or name in old.instances:
            continue
        layout_name = layout_names.get(register_name(name))
        if layout_name and layout_name not in new.instances:
            new.instances[layout_name] = new.instances.pop(name)
            renamed[name] = layout_name
    for net, (instance_name, pin) in list(new.driver.items()):
        if instance_name in renamed:
            new.driver[net] = (renamed[instance_name], pin)
    old_sinks, new_sinks = old.sinks(), new.sinks()

    # CHANGED SINKS
    # Registers are paired by name. Each input pin of a register or macro, and each output port, is compared by the
    # value of its fan-in cone under random words given to the cone's leaves (register and macro outputs, inputs).

    changed = []
    for key, net in sorted(new_sinks.items()):
        if key[0] == "port" and re.sub(r"\[\d+\]$", "", key[1]) in arguments.inserted:
            continue
        if key not in old_sinks:
            changed.append((key, "new"))
        elif not same_function(old, old_sinks[key], new, net):
            changed.append((key, "changed"))
    missing = sorted(key for key in old_sinks if key not in new_sinks and key[1] in new.instances)
    missing = [key for key in missing if key[2] not in ("SCD", "SCE")]
    if missing:
        fail("the new netlist lacks register pins of the layout, which this patch does not take out: "
             + ", ".join(f"{name}/{pin}" for _, name, pin in missing[:10]))
    lost = sorted(name for name, instance in old.instances.items()
                  if cells[instance["master"]]["sequential"] and name.endswith("_") and "$" in name
                  and name not in new.instances)
    if lost:
        fail("registers of the layout are not in the new netlist: " + ", ".join(lost[:10]))

    # EXISTING NETS
    # A cone stops at a net of the layout that carries the same function, so that unchanged logic is reused.
    existing = {}
    for net, driver in sorted(old.driver.items()):
        instance_name, pin = driver
        if instance_name == "port":
            continue
        master = old.instances[instance_name]["master"]
        rank = 1 if re.match(r"sg13g2_(buf|dlygate|inv)", master) else 0
        signature = old.signature(net)
        if signature[0] in (0, MASK):
            continue
        if signature not in existing or rank < existing[signature][0]:
            existing[signature] = (rank, net)

    new_registers = sorted({key[1] for key, kind in changed if kind == "new" and key[0] == "pin"})
    for name in new_registers:
        if name in old.instances:
            fail(f"{name} is in both netlists but has new pins")
        if not cells[new.instances[name]["master"]]["sequential"]:
            fail(f"new instance {name} is a macro")
    clock_pins = [key for key, kind in changed if kind == "changed" and key[2] in ("CLK", "GATE", "GCLK")]
    if clock_pins:
        fail("a clock pin changed, which this patch does not handle: " + ", ".join(f"{k[1]}/{k[2]}" for k in clock_pins))

    # CONES
    cone = []
    seen = set()
    net_names = {}

    def constant(net):
        instance_name, pin = new.driver[net]
        if instance_name == "port":
            return None
        master = new.instances[instance_name]["master"]
        inputs = [name for name, data in cells[master]["pins"].items() if data["direction"] == "input"]
        return None if inputs else ["tie", master, pin]

    def leaf_reference(net):
        instance_name, pin = new.driver[net]
        if instance_name == "port":
            return ["port", pin]
        if instance_name in new_registers:
            return ["new", instance_name, pin]
        return ["cell", database_name(instance_name), pin]

    def reference(net):
        if net not in new.driver:
            fail(f"net {net} has no driver")
        instance_name, pin = new.driver[net]
        if instance_name == "port" or new.is_leaf_cell(new.instances[instance_name]["master"]):
            return leaf_reference(net)
        if constant(net):
            return constant(net)
        if new.signature(net) in existing:
            return ["old", database_name(existing[new.signature(net)][1])]
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        stack = [instance_name]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cone.append(current)
            for cell_pin, cell_net in new.instances[current]["pins"].items():
                direction = cells[new.instances[current]["master"]]["pins"][cell_pin]["direction"]
                if direction == "output":
                    net_names.setdefault(cell_net, f"eco_net_{len(net_names)}")
                    continue
                driver = new.driver.get(cell_net)
                if driver is None:
                    fail(f"net {cell_net} has no driver")
                if driver[0] != "port" and not new.is_leaf_cell(new.instances[driver[0]]["master"]) \
                        and new.signature(cell_net) not in existing and not constant(cell_net):
                    stack.append(driver[0])
        return ["net", net_names[net]]

    sink_lines = []
    for (kind, name, pin), change in changed:
        if kind == "pin" and name in new_registers:
            continue
        net = new_sinks[(kind, name, pin)]
        target = reference(net)
        if kind == "pin":
            sink_lines.append(["pin", database_name(name), pin, target])
        else:
            sink_lines.append(["port", name, "", target])

    register_lines = []
    for name in new_registers:
        instance = new.instances[name]
        connections = []
        for pin, net in sorted(instance["pins"].items()):
            direction = cells[instance["master"]]["pins"][pin]["direction"]
            if direction == "output":
                connections.append([pin, ["net", net_names.setdefault(net, f"eco_net_{len(net_names)}")]])
            elif pin == "CLK":
                data_driver = new.driver.get(instance["pins"].get("D"), ("", ""))[0]
                siblings = [other for other, other_instance in new.instances.items()
                            if other != name and other not in new_registers and other_instance["pins"].get("CLK") == net
                            and cells[other_instance["master"]]["sequential"]]
                if not siblings:
                    fail(f"no register shares the clock of {name}")
                sibling = data_driver if data_driver in siblings else sorted(siblings)[0]
                connections.append([pin, ["clock", database_name(sibling)]])
            else:
                connections.append([pin, reference(net)])
        register_lines.append([database_name(name), instance["master"], connections])

    cell_lines = []
    for index, name in enumerate(sorted(cone)):
        instance = new.instances[name]
        connections = []
        for pin, net in sorted(instance["pins"].items()):
            direction = cells[instance["master"]]["pins"][pin]["direction"]
            if direction == "output":
                connections.append([pin, ["net", net_names[net]]])
            else:
                driver = new.driver[net]
                if driver[0] == "port" or new.is_leaf_cell(new.instances[driver[0]]["master"]):
                    connections.append([pin, leaf_reference(net)])
                elif constant(net):
                    connections.append([pin, constant(net)])
                elif new.signature(net) in existing:
                    connections.append([pin, ["old", database_name(existing[new.signature(net)][1])]])
                else:
                    connections.append([pin, ["net", net_names[net]]])
        cell_lines.append([f"eco_cell_{index}", instance["master"], connections, name])

    def tcl_list(items):
        words = []
        for item in items:
            if isinstance(item, list):
                words.append("{" + tcl_list(item) + "}")
            else:
                words.append(tcl_word(item) if item else "{}")
        return " ".join(words)

    with open(arguments.patch, "w") as patch:
        patch.write(f"# Generated by scripts/eco_patch.py from {arguments.old} and {arguments.new}\n")
        patch.write("set patch_registers {\n")
        for line in register_lines:
            patch.write("  {" + tcl_list(line) + "}\n")
        patch.write("}\nset patch_cells {\n")
        for line in cell_lines:
            patch.write("  {" + tcl_list(line) + "}\n")
        patch.write("}\nset patch_sinks {\n")
        for line in sink_lines:
            patch.write("  {" + tcl_list(line) + "}\n")
        patch.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"old netlist: {arguments.old}, {len(old.instances)} cells, {len(old_sinks)} sinks\n")
        report.write(f"new netlist: {arguments.new}, {len(new.instances)} cells, {len(new_sinks)} sinks\n")
        report.write(f"changed sinks: {sum(1 for _, kind in changed if kind == 'changed')}\n")
        report.write(f"new registers: {len(new_registers)}\n")
        for name, layout_name in sorted(renamed.items()):
            report.write(f"renamed {name} as {layout_name}\n")
        report.write(f"cone cells: {len(cell_lines)}\n")
        for (kind, name, pin), change in changed:
            report.write(f"{change} {name}{'/' + pin if pin else ''}\n")
    print(open(arguments.report).read().split("changed sinks")[0], end="")
    print(f"changed sinks: {sum(1 for _, kind in changed if kind == 'changed')}, new registers: {len(new_registers)}, "
          f"cone cells: {len(cell_lines)}")


if __name__ == "__main__":
    main()
