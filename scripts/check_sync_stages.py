#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_right
from collections import defaultdict


class CheckError(Exception):
    pass


# BOOLEAN FUNCTIONS
# Liberty order of operators, highest first: inversion, XOR, AND, OR.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'^*&+|])")


def parse_function(text):
    text = text.strip().strip('"')
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CheckError(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and token not in ")'^*&+|":
            node = ("pin", token)
        else:
            raise CheckError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in (")", "+", "|"):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise CheckError(f"cannot read the function '{text}'")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Value (None unless constant), live pins and, for one live pin, its inversion, once the constant pins are set.
def reduce_function(tree, constants):
    free = sorted(function_pins(tree) - set(constants))
    results = {}
    for code in range(1 << len(free)):
        values = dict(constants)
        for bit, pin in enumerate(free):
            values[pin] = (code >> bit) & 1
        results[code] = evaluate(tree, values)
    if len(set(results.values())) == 1:
        return results[0], set(), False
    support = set()
    for bit, pin in enumerate(free):
        if any(results[code] != results[code ^ (1 << bit)] for code in results):
            support.add(pin)
    inverting = False
    if len(support) == 1:
        bit = free.index(next(iter(support)))
        inverting = results[1 << bit] == 0
    return None, support, inverting


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        value = self.attributes.get(name, default)
        return value.strip('"') if isinstance(value, str) else value


def read_liberty_groups(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the Liberty file {path}: {error.strerror}")
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and not token.startswith(("/*", "//", "\\"))]
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return
            if name == ";":
                position += 1
                continue
            following = tokens[position + 1] if position + 1 < len(tokens) else None
            if following == ":":
                group.attributes[name] = tokens[position + 2]
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif following == "(":
                position += 2
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    group.groups.append(child)
                    body(child)
                else:
                    group.attributes.setdefault(name, arguments)
            else:
                raise CheckError(f"cannot read {path} near '{name}'")

    top = Group("file", [])
    body(top)
    libraries = top.children("library")
    if not libraries:
        raise CheckError(f"{path} holds no library")
    return libraries[0]


class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.function = None
        self.clock = False


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.power_pins = set()
        self.kind = "comb"
        self.clock_expression = None
        self.data_expression = None
        self.clear_expression = None
        self.preset_expression = None
        self.scan_inputs = set()
        self.gate_clock = None
        self.gate_enable = []
        self.reductions = {}

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def reduce(self, output, constants):
        key = (output, tuple(sorted(constants.items())))
        if key not in self.reductions:
            pin = self.pins[output]
            if pin.function is None:
                raise CheckError(f"{self.name}/{output} has no function in the Liberty")
            self.reductions[key] = reduce_function(pin.function, constants)
        return self.reductions[key]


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
            classify(cell, group)
            cells[cell.name] = cell
    return cells


def add_pin(cell, group, name, direction):
    pin = Pin(name, direction)
    if group.get("function") is not None:
        pin.function = parse_function(group.get("function"))
    pin.clock = group.get("clock") == "true" or group.get("clock_gate_clock_pin") == "true"
    cell.pins[name] = pin
    if group.get("clock_gate_clock_pin") == "true":
        cell.gate_clock = name
    if group.get("clock_gate_enable_pin") == "true" or group.get("clock_gate_test_pin") == "true":
        cell.gate_enable.append(name)


def classify(cell, group):
    flops = group.children("ff")
    latches = group.children("latch")
    for test in group.children("test_cell"):
        for pin_group in test.children("pin"):
            if pin_group.get("signal_type") == "test_scan_in":
                cell.scan_inputs.update(pin_group.arguments)
    if group.get("clock_gating_integrated_cell") is not None:
        cell.kind = "gate"
        if cell.gate_clock is None or not cell.gate_enable:
            raise CheckError(f"clock gate {cell.name} names no clock or enable pin")
    elif flops or latches:
        state = (flops or latches)[0]
        cell.kind = "flop" if flops else "latch"
        cell.clock_expression = parse_function(state.get("clocked_on" if flops else "enable"))
        cell.data_expression = parse_function(state.get("next_state" if flops else "data_in"))
        if state.get("clear") is not None:
            cell.clear_expression = parse_function(state.get("clear"))
        if state.get("preset") is not None:
            cell.preset_expression = parse_function(state.get("preset"))
        variables = set(state.arguments)
        for pin in cell.outputs():
            if pin.function is not None and function_pins(pin.function) <= variables:
                pin.function = None
    elif group.children("memory") or any(pin.clock for pin in cell.pins.values()):
        cell.kind = "macro"
    elif not cell.outputs():
        cell.kind = "passive"
    else:
        for pin in cell.outputs():
            if pin.function is None:
                raise CheckError(f"output {cell.name}/{pin.name} has no function in the Liberty")


# NETLIST
NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.constants = {}

    def bits(self, name):
        if name in self.ranges:
            first, last = self.ranges[name]
            step = 1 if last >= first else -1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the netlist {path}: {error.strerror}")
    line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = bisect_right(line_starts, match.start())
            raise CheckError(f"{path}:{line}: cannot read '{match.group().strip()}'")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start()))
    tokens.append(("end", None, len(text)))
    netlist = Netlist(path)
    position = 0

    def fail(message, at=None):
        offset = tokens[position if at is None else at][2]
        line = bisect_right(line_starts, offset)
        raise CheckError(f"{path}:{line}: {message}")

    def peek():
        return tokens[position][1]

    def take(expected=None):
        nonlocal position
        kind, value, _ = tokens[position]
        if expected is not None and value != expected:
            fail(f"expected '{expected}' but read '{value}'")
        if kind == "end":
            fail("the netlist ends early")
        position += 1
        return value

    def name():
        kind, value, _ = tokens[position]
        if kind != "name":
            fail(f"expected a name but read '{value}'")
        return take()

    def integer():
        kind, value, _ = tokens[position]
        if kind != "number" or not value.isdigit():
            fail(f"expected a number but read '{value}'")
        return int(take())

    def bit_range():
        if peek() != "[":
            return None
        take("[")
        first = integer()
        take(":")
        last = integer()
        take("]")
        return first, last

    def constant_bits(value):
        match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", value)
        if not match:
            fail(f"cannot read the constant {value}")
        width, base, digits = match.groups()
        digits = digits.replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            fail(f"the constant {value} holds x or z")
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
        width = int(width) if width else max(1, number.bit_length())
        return ["1'b1" if (number >> index) & 1 else "1'b0" for index in range(width - 1, -1, -1)]

    def expression():
        kind, value, _ = tokens[position]
        if value == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression())
                if peek() == "}":
                    take("}")
                    return bits
                take(",")
        if kind == "number":
            take()
            return constant_bits(value)
        base = name()
        if peek() == "[":
            take("[")
            first = integer()
            if peek() == ":":
                take(":")
                last = integer()
                take("]")
                step = 1 if last >= first else -1
                return [f"{base}[{index}]" for index in range(first, last + step, step)]
            take("]")
            return [f"{base}[{first}]"]
        return netlist.bits(base)

    take("module")
    netlist.module = name()
    if peek() == "#":
        fail("a parameterized module")
    take("(")
    while peek() != ")":
        if tokens[position][0] != "name" or peek() in DECLARATIONS:
            fail("port declarations in the module header")
        netlist.ports.append(take())
        if peek() == ",":
            take(",")
    take(")")
    take(";")

    while True:
        start = position
        word = peek()
        if word == "endmodule":
            take()
            break
        if word == "module":
            fail("a second module: the check reads a flat netlist")
        if word in DECLARATIONS:
            take()
            if peek() in ("wire", "reg", "logic"):
                take()
            declared = bit_range()
            while True:
                item = name()
                if declared is not None:
                    netlist.ranges[item] = declared
                if word in ("input", "output", "inout"):
                    netlist.directions[item] = word
                if word in ("supply0", "supply1"):
                    netlist.constants[item] = "1'b1" if word == "supply1" else "1'b0"
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if word == "assign":
            take()
            target = expression()
            take("=")
            source = expression()
            take(";")
            if len(target) != len(source):
                fail("an assign whose sides differ in width", start)
            netlist.aliases.extend(zip(target, source))
            continue
        if tokens[position][0] != "name":
            fail(f"cannot read '{word}'")
        cell = take()
        if peek() == "#":
            fail(f"a parameterized instance of {cell}")
        instance = Instance(name(), cell)
        take("(")
        while peek() != ")":
            if peek() != ".":
                fail(f"a connection by position on {instance.name}")
            take(".")
            pin = name()
            take("(")
            bits = [] if peek() == ")" else expression()
            take(")")
            if pin in instance.pins:
                fail(f"pin {pin} of {instance.name} is connected twice")
            instance.pins[pin] = bits
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append(instance)

    if tokens[position][0] != "end":
        fail("text after endmodule: the check reads a flat netlist of one module")
    for port in netlist.ports:
        if port not in netlist.directions:
            raise CheckError(f"{path}: port {port} has no direction")
    return netlist


# CONSTRAINTS
class Constraints:
    def __init__(self):
        self.clocks = {}
        self.generated = {}
        self.input_clocks = defaultdict(set)
        self.case = {}
        self.false_from = set()
        self.false_to = set()
        self.asynchronous_pairs = set()
        self.asynchronous_from = set()
        self.skipped = []


def glob_pattern(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def read_constraints(path, netlist):
    try:
        import tkinter
        interpreter = tkinter.Tcl()
    except Exception as error:
        raise CheckError(f"the constraints are read with Python's Tcl interpreter (tkinter), which failed: {error}")
    constraints = Constraints()
    port_bits = {}
    for port in netlist.ports:
        for bit in netlist.bits(port):
            port_bits[bit] = port

    def as_list(items):
        return " ".join("{" + item + "}" for item in items)

    def split(value):
        items = []
        for item in interpreter.splitlist(value):
            items.extend(interpreter.splitlist(item) if " " in item else [item])
        return items

    def options(arguments, flags, valued):
        found = {}
        rest = []
        index = 0
        while index < len(arguments):
            word = arguments[index]
            if word in valued:
                found[word] = arguments[index + 1]
                index += 2
            elif word in flags:
                found[word] = True
                index += 1
            else:
                rest.append(word)
                index += 1
        return found, rest

    def get_ports(*arguments):
        found, patterns = options(arguments, {"-quiet", "-nocase", "-regexp"}, {"-filter", "-of_objects"})
        if "-regexp" in found or "-of_objects" in found or "-filter" in found:
            raise CheckError(f"{path}: get_ports {' '.join(arguments)} is not read by this check")
        matched = []
        for pattern in [item for argument in patterns for item in split(argument)]:
            regex = glob_pattern(pattern)
            for bit, port in port_bits.items():
                if (regex.fullmatch(bit) or regex.fullmatch(port)) and "port:" + bit not in matched:
                    matched.append("port:" + bit)
        return as_list(matched)

    def get_clocks(*arguments):
        _, patterns = options(arguments, {"-quiet", "-nocase"}, {"-filter"})
        matched = []
        for pattern in [item for argument in patterns for item in split(argument)]:
            regex = glob_pattern(pattern)
            matched.extend("clock:" + clock for clock in constraints.clocks if regex.fullmatch(clock))
        return as_list(matched)

    def objects(value, prefix):
        return [item[len(prefix):] for item in split(value) if item.startswith(prefix)]

    def create_clock(*arguments):
        found, rest = options(arguments, {"-add"}, {"-name", "-period", "-waveform", "-comment"})
        sources = [item for argument in rest for item in objects(argument, "port:")]
        name = found.get("-name") or (sources[0] if sources else None)
        if name is None:
            raise CheckError(f"{path}: create_clock {' '.join(arguments)} names no clock")
        constraints.clocks[name] = sources
        return ""

    def create_generated_clock(*arguments):
        found, rest = options(arguments, {"-add", "-invert", "-combinational"},
                              {"-name", "-source", "-master_clock", "-divide_by", "-multiply_by", "-edges",
                               "-edge_shift", "-duty_cycle", "-comment"})
        sources = [item for argument in rest for item in objects(argument, "port:")]
        name = found.get("-name") or (sources[0] if sources else None)
        master = found.get("-master_clock")
        if master is None:
            source = objects(found.get("-source", ""), "port:")
            master = next((clock for clock, ports in constraints.clocks.items() if set(source) & set(ports)), None)
        if name is None or master is None:
            raise CheckError(f"{path}: create_generated_clock {' '.join(arguments)} has no name or master")
        constraints.clocks[name] = sources
        constraints.generated[name] = objects(master, "clock:")[0] if master.startswith("clock:") else master
        return ""

    def set_input_delay(*arguments):
        found, rest = options(arguments, {"-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall",
                                          "-source_latency_included", "-network_latency_included"},
                              {"-clock", "-reference_pin"})
        clock = found.get("-clock")
        if clock is not None:
            clock = clock.split(":", 1)[-1]
            if clock not in constraints.clocks:
                raise CheckError(f"{path}: set_input_delay names the clock {clock}, which is not created")
        for argument in rest:
            for port in objects(argument, "port:"):
                constraints.input_clocks[port].add(clock)
        return ""

    def set_case_analysis(value, *targets):
        if value not in ("0", "1", "zero", "one"):
            raise CheckError(f"{path}: set_case_analysis {value} is not read by this check")
        for target in targets:
            if [item for item in split(target) if not item.startswith("port:")]:
                raise CheckError(f"{path}: set_case_analysis on {target} is not read by this check")
            for port in objects(target, "port:"):
                constraints.case[port] = 1 if value in ("1", "one") else 0
        return ""

    def exception(kind, arguments):
        found, _ = options(arguments, {"-setup", "-hold", "-rise", "-fall", "-ignore_clock_latency", "-datapath_only",
                                       "-reset_path"},
                           {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                            "-comment"})
        sources = " ".join(str(found.get(key, "")) for key in ("-from", "-rise_from", "-fall_from"))
        targets = " ".join(str(found.get(key, "")) for key in ("-to", "-rise_to", "-fall_to"))
        unbounded = kind == "false" or "-ignore_clock_latency" in found or "-datapath_only" in found
        if not unbounded:
            return
        # Only a bound on one side makes a port asynchronous or idle. A bound between named points (the transmit
        # drop, from rst_core_n and tx_lost to the transmit pins) leaves every other path of its ports timed.
        if not targets.strip():
            constraints.false_from.update(objects(sources, "port:"))
        if not sources.strip():
            constraints.false_to.update(objects(targets, "port:"))
        if kind == "false" and "-hold" in found and "-setup" not in found:
            return
        source_clocks = objects(sources, "clock:")
        target_clocks = objects(targets, "clock:")
        for source in source_clocks:
            if target_clocks:
                for target in target_clocks:
                    constraints.asynchronous_pairs.add(frozenset((source, target)))
            elif not targets.strip():
                constraints.asynchronous_from.add(source)

    def set_false_path(*arguments):
        exception("false", arguments)
        return ""

    def set_max_delay(*arguments):
        exception("max", arguments)
        return ""

    def set_clock_groups(*arguments):
        groups = []
        index = 0
        while index < len(arguments):
            if arguments[index] == "-group":
                groups.append(objects(arguments[index + 1], "clock:"))
                index += 2
            else:
                index += 1
        if len(groups) == 1:
            groups.append([clock for clock in constraints.clocks if clock not in groups[0]])
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                for source in groups[first]:
                    for target in groups[second]:
                        constraints.asynchronous_pairs.add(frozenset((source, target)))
        return ""

    def named(*arguments):
        return as_list(item.split(":", 1)[1] for argument in arguments for item in split(argument))

    commands = {
        "get_ports": get_ports,
        "get_clocks": get_clocks,
        "all_clocks": lambda *arguments: as_list("clock:" + clock for clock in constraints.clocks),
        "all_inputs": lambda *arguments: as_list("port:" + bit for bit, port in port_bits.items()
                                                 if netlist.directions[port] == "input"),
        "all_outputs": lambda *arguments: as_list("port:" + bit for bit, port in port_bits.items()
                                                  if netlist.directions[port] == "output"),
        "create_clock": create_clock,
        "create_generated_clock": create_generated_clock,
        "set_input_delay": set_input_delay,
        "set_case_analysis": set_case_analysis,
        "set_false_path": set_false_path,
        "set_max_delay": set_max_delay,
        "set_clock_groups": set_clock_groups,
        "get_cells": lambda *arguments: as_list("cell:" + name for argument in arguments if not argument.startswith("-")
                                                for name in interpreter.splitlist(argument)),
        "get_name": named,
        "get_full_name": named,
        "at_mean_arrival": lambda clock: as_list(["-clock", clock]),
        "mean_clock_arrival": lambda *arguments: "0.0",
    }
    failures = []

    def guarded(function):
        def call(*arguments):
            try:
                return function(*arguments)
            except Exception as error:
                failures.append(error)
                raise
        return call

    for command, function in commands.items():
        interpreter.createcommand(command, guarded(function))
    for command in ("get_pins", "get_nets", "all_registers", "set_disable_timing", "set_multicycle_path",
                    "set_min_delay", "set_sense", "set_clock_sense", "set_input_transition"):
        interpreter.eval(f"proc {command} args {{ error \"{command} is not read by this check\" }}")
    # A sourced file is taken to hold procedures (the sign-off ones here), and the two that return arrival
    # options are replaced above. Its name is reported so that a reader sees what was not read.
    interpreter.eval("rename source tcl_source")
    interpreter.createcommand("source", lambda *arguments: constraints.skipped.append(arguments[-1]) or "")
    interpreter.eval("rename unknown tcl_unknown; proc unknown args {}")
    try:
        interpreter.eval("tcl_source {" + path + "}")
    except Exception as error:
        if failures and isinstance(failures[0], CheckError):
            raise failures[0]
        detail = failures[0] if failures else error
        raise CheckError(f"{path}: {detail}\n{interpreter.eval('set errorInfo')}")
    if not constraints.clocks:
        raise CheckError(f"{path} creates no clock")
    return constraints


# DESIGN
class Register:
    def __init__(self, index, instance, cell):
        self.index = index
        self.instance = instance
        self.cell = cell
        self.clock_pins = []
        self.falling = False
        self.data_pins = []
        self.data_constant = False
        self.clear_pins = []
        self.outputs = []
        self.root = None
        self.domain = None
        self.gated = False
        self.scan_only = False


def display(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    def __init__(self, netlist, cells, constraints):
        self.netlist = netlist
        self.cells = cells
        self.constraints = constraints
        self.net_ids = {}
        self.net_names = []
        self.drivers = []
        self.loads = []
        self.instances = netlist.instances
        self.inputs = []
        self.outputs = []
        self.constant = {}
        self.registers = {}
        self.build()
        self.propagate_constants()
        self.find_domains()
        self.find_registers()

    # CONNECTIVITY
    def net(self, name):
        name = self.alias.get(name, name)
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
            self.drivers.append([])
            self.loads.append([])
        return self.net_ids[name]

    def build(self):
        netlist = self.netlist
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        for target, source in netlist.aliases:
            first, second = find(target), find(source)
            if first != second:
                if first.startswith("1'b"):
                    first, second = second, first
                parent[first] = second
        self.alias = {name: find(name) for name in parent}
        for value in ("1'b0", "1'b1"):
            self.drivers[self.net(value)].append(("const", int(value[-1])))
        for name, value in netlist.constants.items():
            self.alias[name] = value
        self.port_bits = {}
        for port in netlist.ports:
            for bit in netlist.bits(port):
                self.port_bits[bit] = port
                net = self.net(bit)
                if netlist.directions[port] == "input":
                    self.drivers[net].append(("port", bit))
                elif netlist.directions[port] == "output":
                    self.loads[net].append(("port", bit))
                else:
                    raise CheckError(f"{netlist.path}: inout port {port} is not read by this check")
        for index, instance in enumerate(self.instances):
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise CheckError(f"{netlist.path}: cell {instance.cell} of {instance.name} is not in the Liberty")
            inputs = {}
            outputs = {}
            for pin, bits in instance.pins.items():
                if pin in cell.power_pins or not bits:
                    continue
                names = cell.buses.get(pin, [pin])
                if pin not in cell.buses and pin not in cell.pins:
                    raise CheckError(f"{netlist.path}: {instance.name} connects {pin}, which {cell.name} lacks")
                if len(names) != len(bits):
                    raise CheckError(f"{netlist.path}: {instance.name}/{pin} takes {len(names)} bits, "
                                     f"and {len(bits)} are connected")
                for pin_name, bit in zip(names, bits):
                    direction = cell.pins[pin_name].direction
                    net = self.net(bit)
                    if direction == "output":
                        outputs[pin_name] = net
                        self.drivers[net].append(("pin", index, pin_name))
                    elif direction == "input":
                        inputs[pin_name] = net
                        self.loads[net].append(("pin", index, pin_name))
                    elif cell.kind != "passive":
                        raise CheckError(f"{netlist.path}: {instance.name}/{pin_name} is {direction}")
            self.inputs.append(inputs)
            self.outputs.append(outputs)
        for net, drivers in enumerate(self.drivers):
            if len(drivers) > 1:
                names = ", ".join(self.source_name(driver) for driver in drivers)
                raise CheckError(f"{netlist.path}: net {self.net_names[net]} has {len(drivers)} drivers: {names}")
            if not drivers and self.loads[net]:
                raise CheckError(f"{netlist.path}: net {self.net_names[net]} has loads and no driver")

    def driver(self, net):
        drivers = self.drivers[net]
        return drivers[0] if drivers else None

    def source_name(self, driver):
        if driver[0] == "pin":
            return f"{display(self.instances[driver[1]].name)}/{driver[2]}"
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"constant {driver[1]}"

    def cell(self, index):
        return self.cells[self.instances[index].cell]

    # CASE ANALYSIS
    def pin_constants(self, index):
        return {pin: self.constant[net] for pin, net in self.inputs[index].items() if net in self.constant}

    def reduce(self, index, output):
        return self.cell(index).reduce(output, self.pin_constants(index))

    def propagate_constants(self):
        for net, drivers in enumerate(self.drivers):
            if drivers and drivers[0][0] == "const":
                self.constant[net] = drivers[0][1]
        for port, value in self.constraints.case.items():
            if port in self.net_ids:
                self.constant[self.net(port)] = value
        pending = [index for index in range(len(self.instances)) if self.cell(index).kind == "comb"]
        while pending:
            index = pending.pop()
            for output, net in self.outputs[index].items():
                if net in self.constant:
                    continue
                value, _, _ = self.reduce(index, output)
                if value is not None:
                    self.constant[net] = value
                    pending.extend(load[1] for load in self.loads[net]
                                   if load[0] == "pin" and self.cell(load[1]).kind == "comb")

    # CLOCK DOMAINS
    def find_domains(self):
        constraints = self.constraints
        clocks = list(constraints.clocks)
        group = {clock: clock for clock in clocks}

        def find(clock):
            while group[clock] != clock:
                clock = group[clock]
            return clock

        for clock, master in constraints.generated.items():
            group[find(clock)] = find(master)

        # Clocks that no exception separates are timed together, so they form one domain.
        for first in clocks:
            for second in clocks:
                if first < second and frozenset((first, second)) not in constraints.asynchronous_pairs \
                        and first not in constraints.asynchronous_from and second not in constraints.asynchronous_from:
                    group[find(second)] = find(first)
        members = defaultdict(list)
        for clock in clocks:
            members[find(clock)].append(clock)
        self.clock_domain = {clock: "+".join(members[find(clock)]) for clock in clocks}
        self.port_domains = defaultdict(set)
        for clock, ports in constraints.clocks.items():
            for port in ports:
                self.port_domains[port].add(self.clock_domain[clock])
        self.clock_ports = set(self.port_domains)
        self.asynchronous_inputs = set()
        self.input_domains = {}
        for bit, port in self.port_bits.items():
            if self.netlist.directions[port] != "input" or bit in self.clock_ports or bit in constraints.case:
                continue
            # An input without a delay, or with a false path or a bound that ignores the clock, is asynchronous.
            timed = constraints.input_clocks.get(bit, set())
            if not timed or None in timed or bit in constraints.false_from:
                self.asynchronous_inputs.add(bit)
            else:
                self.input_domains[bit] = {self.clock_domain[clock] for clock in timed}
        # An output with a false path is idle in this mode, as the scan outputs are.
        self.idle_outputs = {bit for bit in constraints.false_to
                             if bit in self.port_bits and self.netlist.directions[self.port_bits[bit]] == "output"}

    # Back to the clock port through buffers, inverters, muxes set by case analysis, clock gates and dividers.
    def trace_clock(self, net, seen=None):
        if net in self.constant:
            return None
        if seen is None:
            seen = set()
        if net in seen:
            raise CheckError(f"the clock net {self.net_names[net]} runs in a loop")
        seen.add(net)
        driver = self.driver(net)
        if driver is None:
            raise CheckError(f"the clock net {self.net_names[net]} has no driver")
        if driver[0] == "port":
            if driver[1] not in self.clock_ports:
                raise CheckError(f"the clock net {self.net_names[net]} comes from port {driver[1]}, "
                                 "which the constraints give no clock")
            return driver[1], False, False
        index, pin = driver[1], driver[2]
        cell = self.cell(index)
        if cell.kind == "gate":
            traced = self.trace_clock(self.inputs[index][cell.gate_clock], seen)
            return traced and (traced[0], traced[1], True)
        if cell.kind in ("flop", "latch"):
            register = self.registers.get(index) or self.make_register(index)
            if register.root is None:
                raise CheckError(f"the divided clock at {self.source_name(driver)} has a constant clock")
            return register.root, False, register.gated
        if cell.kind != "comb":
            raise CheckError(f"the clock net {self.net_names[net]} comes from {self.source_name(driver)}")
        value, support, inverting = self.reduce(index, pin)
        if value is not None:
            return None
        if len(support) != 1:
            raise CheckError(f"the clock net {self.net_names[net]} comes from {self.source_name(driver)} "
                             f"({cell.name}), whose output follows {len(support)} live inputs")
        traced = self.trace_clock(self.inputs[index][next(iter(support))], seen)
        return traced and (traced[0], traced[1] ^ inverting, traced[2])

    # REGISTERS
    def make_register(self, index):
        instance = self.instances[index]
        cell = self.cell(index)
        register = Register(index, instance, cell)
        self.registers[index] = register
        constants = self.pin_constants(index)
        if cell.kind in ("flop", "latch"):
            value, support, inverting = reduce_function(cell.clock_expression, constants)
            register.clock_pins = sorted(support)
            register.falling = inverting
            value, support, _ = reduce_function(cell.data_expression, constants)
            register.data_pins = sorted(support)
            register.data_constant = value is not None
            for expression in (cell.clear_expression, cell.preset_expression):
                if expression is not None:
                    value, support, _ = reduce_function(expression, constants)
                    register.clear_pins.extend(sorted(support))
        elif cell.kind == "gate":
            register.clock_pins = [cell.gate_clock] if cell.gate_clock not in constants else []
            register.data_pins = [pin for pin in cell.gate_enable if pin not in constants]
            register.data_constant = not register.data_pins
        else:
            register.clock_pins = [pin.name for pin in cell.inputs() if pin.clock and pin.name not in constants]
            register.data_pins = [pin.name for pin in cell.inputs() if not pin.clock and pin.name not in constants]
            register.data_constant = not register.data_pins
        for pin in register.data_pins + register.clear_pins:
            if pin not in self.inputs[index]:
                raise CheckError(f"pin {instance.name}/{pin} is not connected")
        register.outputs = [net for pin, net in self.outputs[index].items()]
        roots = set()
        for pin in register.clock_pins:
            if pin not in self.inputs[index]:
                raise CheckError(f"clock pin {instance.name}/{pin} is not connected")
            traced = self.trace_clock(self.inputs[index][pin])
            if traced is not None:
                roots.add(traced)
        if len({self.domain_of_port(root[0]) for root in roots}) > 1:
            raise CheckError(f"{instance.name} is clocked from more than one domain")
        if roots:
            root = sorted(roots)[0]
            register.root = root[0]
            register.falling ^= root[1]
            register.gated = root[2]
            register.domain = self.domain_of_port(root[0])
        return register

    def domain_of_port(self, port):
        domains = self.port_domains[port]
        if len(domains) != 1:
            raise CheckError(f"clock port {port} carries clocks of {len(domains)} domains")
        return next(iter(domains))

    def find_registers(self):
        for index in range(len(self.instances)):
            if self.cell(index).kind in ("flop", "latch", "gate", "macro") and index not in self.registers:
                self.make_register(index)
        self.inactive = [register for register in self.registers.values() if register.root is None]
        self.active = {index: register for index, register in self.registers.items() if register.root is not None}

    # FAN-OUT
    # A gate that case analysis leaves with one live input is followed as a buffer, and a load whose pin is
    # not live is no load.
    def terminal_loads(self, net):
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads[current]:
                if load[0] == "port":
                    found.append(load)
                    continue
                index, pin = load[1], load[2]
                cell = self.cell(index)
                if cell.kind == "passive":
                    continue
                if cell.kind != "comb":
                    found.append(load)
                    continue
                for output, output_net in self.outputs[index].items():
                    _, support, _ = self.reduce(index, output)
                    if support == {pin}:
                        stack.append(output_net)
                    elif pin in support:
                        found.append(load)
                        break
        return found

    # Lockup latches reach only scan inputs, idle outputs and one another, so they sample nothing in this mode and
    # may load a first stage. A register without any functional load is set aside in the same way.
    def find_scan_paths(self):
        loads = {index: [load for net in register.outputs for load in self.terminal_loads(net)]
                 for index, register in self.active.items()}
        candidates = set(loads)
        changed = True
        while changed:
            changed = False
            for index in sorted(candidates):
                if not all(self.scan_load(load) or self.data_load(load, candidates) for load in loads[index]):
                    candidates.discard(index)
                    changed = True
        for index in candidates:
            self.active[index].scan_only = True
        self.scan_elements = [self.active[index] for index in candidates
                              if any(self.scan_load(load) for load in loads[index])]
        self.unloaded = [self.active[index] for index in candidates if self.active[index] not in self.scan_elements]
        self.fanout = loads

    def data_load(self, load, registers):
        return load[0] == "pin" and load[1] in registers and load[2] in self.active[load[1]].data_pins

    def scan_load(self, load):
        if load[0] == "port":
            return load[1] in self.idle_outputs
        index, pin = load[1], load[2]
        register = self.active.get(index)
        if register is None:
            return False
        return pin in register.cell.scan_inputs and pin not in register.data_pins

    # FAN-IN
    def cone(self, net, leaf, memo):
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            driver = self.driver(current)
            if current in self.constant:
                memo[current] = frozenset()
                continue
            if driver is None:
                raise CheckError(f"net {self.net_names[current]} has loads and no driver")
            if driver[0] != "pin" or self.cell(driver[1]).kind != "comb":
                memo[current] = leaf(driver)
                continue
            index, pin = driver[1], driver[2]
            _, support, _ = self.reduce(index, pin)
            if not support <= set(self.inputs[index]):
                raise CheckError(f"{self.instances[index].name} leaves a live input unconnected")
            inputs = [self.inputs[index][name] for name in support]
            if expanded:
                open_nets.discard(current)
                tags = frozenset().union(*(memo[input_net] for input_net in inputs))
                memo[current] = self.interned.setdefault(tags, tags)
                continue
            open_nets.add(current)
            stack.append((current, True))
            for input_net in inputs:
                if input_net in open_nets:
                    raise CheckError(f"combinational loop through net {self.net_names[input_net]}")
                if input_net not in memo:
                    stack.append((input_net, False))
        return memo[net]

    def data_leaf(self, driver):
        if driver is None or driver[0] == "const":
            return frozenset()
        if driver[0] == "port":
            bit = driver[1]
            if bit in self.asynchronous_inputs:
                return frozenset({("async", bit)})
            if bit in self.clock_ports:
                return frozenset(("domain", domain, False) for domain in self.port_domains[bit])
            return frozenset(("port", domain) for domain in self.input_domains.get(bit, ()))
        register = self.active.get(driver[1])
        if register is None:
            return frozenset()
        return self.register_tags[register.index]

    def clear_leaf(self, driver):
        if driver is None or driver[0] == "const":
            return frozenset()
        if driver[0] == "port":
            return frozenset({("port", driver[1])})
        return frozenset({("reg", driver[1])}) if driver[1] in self.active else frozenset()

    def foreign(self, source, domain):
        if source[0] == "port":
            bit = source[1]
            if bit in self.asynchronous_inputs:
                return True
            domains = self.port_domains[bit] if bit in self.clock_ports else self.input_domains.get(bit, set())
            return domain not in domains
        return self.active[source[1]].domain != domain

    def clear_sources(self, register):
        sources = set()
        for pin in register.clear_pins:
            sources |= self.cone(self.inputs[register.index][pin], self.clear_leaf, self.clear_memo)
        return sources

    # Every source that clears a register, through the clears of the registers that clear it.
    def roots(self, register, trail=()):
        if register.index in self.root_memo:
            return self.root_memo[register.index]
        found = set()
        for source in self.clear_sources(register):
            found.add(source)
            if source[0] == "reg" and source[1] not in trail and source[1] != register.index:
                found |= self.roots(self.active[source[1]], trail + (register.index,))
        self.root_memo[register.index] = found
        return found

    # FIRST STAGES
    def analyse(self):
        self.interned = {}
        self.clear_memo = {}
        self.root_memo = {}
        self.find_scan_paths()

        # Only a register whose own clear or preset sees another domain counts as falling at any time, so a
        # register reset from a synchronizer's output is not one.
        self.direct = {}
        for index, register in self.active.items():
            direct = {source for source in self.clear_sources(register) if self.foreign(source, register.domain)}
            if direct:
                self.direct[index] = direct
        # The second stages of the synchronizers found qualify held words, and the search runs again with them.
        qualifiers = {}
        for _ in range(8):
            stages = self.first_stages(qualifiers)
            found = {}
            for stage in stages:
                if stage["next"] is not None and stage["domains"]:
                    found.setdefault(stage["next"], set()).update(stage["domains"])
            if found == qualifiers:
                return stages
            qualifiers = found
        raise CheckError("the second stages that qualify held words do not settle")

    def first_stages(self, qualifiers):
        self.register_tags = {}
        for index, register in self.active.items():
            tags = {("domain", register.domain, self.held(register))}
            if index in self.direct:
                tags.add(("falls", index))
            for source_domain in qualifiers.get(index, ()):
                tags.add(("qualifier", register.domain, source_domain))
            self.register_tags[index] = frozenset(tags)
        memo = {}
        stages = []
        for index, register in self.active.items():
            if register.scan_only:
                continue
            tags = frozenset().union(*(self.cone(self.inputs[index][pin], self.data_leaf, memo)
                                       for pin in register.data_pins))
            reasons = []
            domains = set()
            for tag in sorted(tags):
                # OTHER DOMAINS AND ASYNCHRONOUS INPUTS
                if tag[0] == "async":
                    reasons.append(f"asynchronous input {tag[1]}")
                elif tag[0] == "port" and tag[1] != register.domain:
                    reasons.append(f"input of {tag[1]}")
                    domains.add(tag[1])
                elif tag[0] == "domain" and tag[1] != register.domain:
                    # A word that a clock gate writes and no reset clears stays put while a synchronized pointer
                    # marks it valid, as in the crossing buffers. It is taken as safe when the same fan-in holds
                    # a second stage that synchronizes from the word's domain.
                    if tag[2] and ("qualifier", register.domain, tag[1]) in tags:
                        continue
                    reasons.append(f"{'held word' if tag[2] else 'register'} of {tag[1]}")
                    if not tag[2]:
                        domains.add(tag[1])

                # REGISTERS THAT FALL AT ANY TIME
                # Harmless only to a register that the same event clears.
                elif tag[0] == "falls":
                    source = self.active[tag[1]]
                    if source.domain == register.domain and not self.cleared_with(register, self.direct[tag[1]]):
                        reasons.append(f"{display(source.instance.name)}, cleared from "
                                       f"{self.sources_text(self.direct[tag[1]])}")

            # RESET SYNCHRONIZERS
            if index in self.direct and register.data_constant:
                reasons.append(f"constant, cleared from {self.sources_text(self.direct[index])}")
            if reasons:
                stages.append(self.judge(register, reasons, domains))
        return sorted(stages, key=lambda stage: stage["name"])

    # A clock gate's latch may sample such a register only when every register behind the gate is cleared by
    # the same sources, since a runt clock as the reset asserts then reaches registers that are being cleared.
    def cleared_with(self, register, sources):
        if register.cell.kind != "gate":
            return sources <= self.roots(register)
        behind = self.gated_registers(register)
        return bool(behind) and all(sources <= self.roots(target) for target in behind)

    # Registers clocked through a gate, through buffers and further gates, or None where the gated clock also
    # reaches a port or a pin other than a clock.
    def gated_registers(self, gate):
        found = []
        stack = [gate]
        seen = set()
        while stack:
            current = stack.pop()
            if current.index in seen:
                continue
            seen.add(current.index)
            for load in self.fanout[current.index]:
                target = self.active.get(load[1]) if load[0] == "pin" else None
                if target is None or load[2] not in target.clock_pins:
                    return None
                if target.cell.kind == "gate":
                    stack.append(target)
                else:
                    found.append(target)
        return found

    def held(self, register):
        return register.cell.kind == "flop" and register.gated and not register.clear_pins

    def sources_text(self, sources):
        return ", ".join(sorted(f"port {source[1]}" if source[0] == "port"
                                else display(self.instances[source[1]].name) for source in sources))

    def judge(self, register, reasons, domains):
        next_stages = []
        bad = []
        for load in self.fanout[register.index]:
            if load[0] == "port":
                if load[1] not in self.idle_outputs:
                    bad.append(f"port {load[1]}")
                continue
            index, pin = load[1], load[2]
            target = self.active.get(index)
            text = f"{display(self.instances[index].name)}/{pin} ({self.instances[index].cell})"
            if target is None:
                bad.append(text)
            elif target.cell.kind == "flop" and pin in target.data_pins \
                    and (target.root, target.falling) == (register.root, register.falling):
                next_stages.append((index, text))
            elif self.scan_load(load) or target in self.scan_elements and pin in target.data_pins:
                continue
            elif target.cell.kind == "flop" and pin in target.data_pins:
                bad.append(f"{text} on another clock or edge")
            else:
                bad.append(text)
        passed = len(next_stages) == 1 and not bad
        return {
            "name": display(register.instance.name),
            "passed": passed,
            "next": next_stages[0][0] if passed else None,
            "next_name": display(self.instances[next_stages[0][0]].name) if passed else None,
            "loads": [text for _, text in next_stages] + bad,
            "reasons": reasons,
            "domains": domains,
        }


# REPORT
def compact(names):
    entries = {}
    for name in names:
        pattern = re.sub(r"\[\d+\]", "[*]", name)
        values = tuple(frozenset({int(index)}) for index in re.findall(r"\[(\d+)\]", name))
        entries[(pattern, values)] = True

    # Names that differ at one index only are merged, position by position, so a group is always a full product.
    width = max((len(values) for _, values in entries), default=0)
    for position in reversed(range(width)):
        merged = {}
        for pattern, values in entries:
            if position >= len(values):
                merged[(pattern, values)] = values
                continue
            key = (pattern, values[:position] + values[position + 1:])
            previous = merged.get(key)
            merged[key] = values if previous is None else \
                values[:position] + (previous[position] | values[position],) + values[position + 1:]
        entries = {(key[0], values): True for key, values in merged.items()}

    items = []
    for pattern, values in sorted(entries, key=lambda entry: (entry[0], [sorted(value) for value in entry[1]])):
        parts = pattern.split("[*]")
        text = parts[0]
        for value, part in zip(values, parts[1:]):
            runs = []
            for number in sorted(value):
                if runs and number == runs[-1][1] + 1:
                    runs[-1][1] = number
                else:
                    runs.append([number, number])
            text += "[" + ",".join(f"{first}..{last}" if last > first else str(first) for first, last in runs) + "]"
            text += part
        items.append(text)
    return ", ".join(items) if items else "none"


def report(design, stages, explain):
    print("clock domains: " + ", ".join(sorted(set(design.clock_domain.values()))))
    if design.constraints.skipped:
        print("sourced and not read: " + ", ".join(design.constraints.skipped))
    print("case analysis: " + (", ".join(f"{port}={value}" for port, value in sorted(design.constraints.case.items()))
                               or "none"))
    print("asynchronous inputs: " + compact(design.asynchronous_inputs))
    print("idle outputs: " + compact(design.idle_outputs))
    print("cleared from another domain or an asynchronous input: " + compact(display(design.instances[index].name) for index in design.direct))
    if design.scan_elements:
        print("scan path only: " + compact(display(register.instance.name) for register in design.scan_elements))
    if design.unloaded:
        print("registers without functional loads: " + compact(display(register.instance.name)
                                                                for register in design.unloaded))
    if design.inactive:
        print("registers with a constant clock: " + compact(display(register.instance.name)
                                                            for register in design.inactive))
    for stage in stages:
        if stage["passed"]:
            print(f"PASS {stage['name']} -> {stage['next_name']}")
        else:
            print(f"FAIL {stage['name']}: drives {', '.join(stage['loads']) or 'nothing'}")
        if explain:
            print("    samples " + "; ".join(stage["reasons"]))
    failed = sum(not stage["passed"] for stage in stages)
    print(f"sync stages: {len(stages)} first stages, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser(
        description="Finds the first stage of every synchronizer in a flat gate-level netlist and checks that it "
                    "drives nothing but the next stage.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell library, repeated for each file")
    parser.add_argument("--sdc", required=True, help="functional-mode constraints")
    parser.add_argument("--explain", action="store_true", help="print what each first stage samples")
    arguments = parser.parse_args()
    try:
        for path in [arguments.netlist, arguments.sdc] + arguments.liberty:
            with open(path):
                pass
        cells = read_cells(arguments.liberty)
        netlist = read_netlist(arguments.netlist)
        constraints = read_constraints(arguments.sdc, netlist)
        design = Design(netlist, cells, constraints)
        stages = design.analyse()
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    except OSError as error:
        print(f"ERROR cannot read {error.filename}: {error.strerror}", file=sys.stderr)
        return 2
    return 1 if report(design, stages, arguments.explain) else 0


if __name__ == "__main__":
    sys.exit(main())
