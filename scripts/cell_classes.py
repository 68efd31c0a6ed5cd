#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import math
import os
import re
import sys

FANOUT_LIMIT = 8
LEAF_CLUSTER = 7
HIGH_FANOUT = 64
LONG_WIRE = 200.0
SEARCH_LIMIT = 4000

REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_cap", "wire", "split")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|wire|split)\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
SCAN_PORT_NAME = re.compile(r"^scan_(in|out)_buffer_\d+$")
TREE_NAME = re.compile(r"^clkbuf_")
TRUNK_NAME = re.compile(r"^clk_\w+_trunk_\d+$")
BALANCE_NAME = re.compile(r"^clk_\w+_balance\d*$")
ROOT_MUX_NAME = re.compile(r"_clock_mux\.u_cell$")
REMAP_NAME = re.compile(r"^remap\d+$")
CLONE_NAME = re.compile(r"^clone\d+$")
ANTENNA_NAME = re.compile(r"^ANTENNA")
ECO_LEG_NAME = re.compile(r"^eco_leg_\w+?\d*$")
ECO_PORT_NAME = re.compile(r"^eco_port_buffer\d+$")
SRAM_TIE_NAME = re.compile(r"^_\d+__\d+$")
REGISTER_TIE_NAME = re.compile(r"^tie_cell_\d+$")
SPARE_NAME = re.compile(r"^spare_")
SRAM_BRANCH_NAME = re.compile(r"^sram_clock")
SRAM_LAUNCH_NAME = re.compile(r"^sram_launch_clock\d+$")
TEST_LEG_NAME = re.compile(r"^test_leg(_\w+?)?\d+$")
CONTROL_TREE_NAME = re.compile(r"^(scan_en|scan_mode|reset)_tree_")

LEVEL = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}


def fail(message):
    print(f"cell_classes: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as channel:
        return channel.read()


def plain(name):
    return name.replace("\\", "")


# CELL VIEWS

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "core"
        self.area = None
        self.pins = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = masters.setdefault(words[1], Master(words[1]))
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) >= 2 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS" and pin is None:
                text = " ".join(words[1:]).rstrip(" ;")
                master.kind = {"BLOCK": "block", "CORE SPACER": "spacer", "CORE ANTENNACELL": "antenna"}.get(text, "core")
            elif words[0] == "SIZE" and len(words) >= 4:
                master.area = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                master.pins[pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and pin is not None and len(words) >= 2 and words[1] == pin:
                pin = None
    if not masters:
        fail("the cell views hold no cells")
    return masters


def default_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    return sorted(glob.glob(os.path.join(folder, "sg13g2_stdcell.lef"))
                  + glob.glob(os.path.join(folder, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")))


# LAYOUT AND NETLIST

def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def statements(body):
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


class Design:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.sources = {}
        self.places = {}
        self.ports = {}
        self.nets = {}


def read_def(path, with_nets):
    text = read_text(path)
    design = Design(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    for words in statements(section(text, "COMPONENTS", path)):
        name = plain(words[1])
        design.masters[name] = words[2]
        if "SOURCE" in words:
            design.sources[name] = words[words.index("SOURCE") + 1]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and index + 3 < len(words):
                design.places[name] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
    if not design.masters:
        fail(f"{path} lists no components")
    if not with_nets:
        return design
    for words in statements(section(text, "PINS", path)):
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        if "SPECIAL" in words or direction is None:
            continue
        design.ports[plain(words[1])] = direction
    for words in statements(section(text, "NETS", path)):
        end = words.index("+") if "+" in words else len(words)
        members = []
        index = 2
        while index + 3 < end + 1 and words[index] == "(":
            members.append((plain(words[index + 1]), plain(words[index + 2])))
            index += 4
        design.nets[plain(words[1])] = members
    if not design.nets:
        fail(f"{path} lists no nets")
    return design


def read_verilog(path, masters):
    text = read_text(path)
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    design = Design(path)
    for master, name in instance.findall(text):
        if master in masters:
            design.masters[plain(name)] = master
    if not design.masters:
        fail(f"{path} holds no instances of known cells")
    return design


# CLASSES

ROWS = [
    ("logic", "gates from synthesis"),
    ("logic", "buffers and inverters from synthesis"),
    ("logic", "gates rebuilt by timing repair (remap*)"),
    ("logic", "gates cloned by timing repair (clone*)"),
    ("flops", "plain flops"),
    ("flops", "scan flops"),
    ("flops", "latches"),
    ("clock tree", "tree buffers (clkbuf*)"),
    ("clock tree", "tree inverters (clkbuf*)"),
    ("clock tree", "trunk buffers"),
    ("clock tree", "balance buffers"),
    ("clock tree", "test-leg delay cells (ECO)"),
    ("clock tree", "root muxes"),
    ("clock tree", "clock gates"),
    ("clock tree", "SRAM clock branch"),
    ("clock tree", "SRAM launch leaves"),
    ("clock tree", "test-leg chain and delay cells"),
    ("scan enable and reset trees", "scan enable"),
    ("scan enable and reset trees", "scan mode"),
    ("scan enable and reset trees", "resets"),
    ("fanout and repair buffers", "rebuffer*"),
    ("fanout and repair buffers", "fanout*"),
    ("fanout and repair buffers", "load_slew*"),
    ("fanout and repair buffers", "max_cap*"),
    ("fanout and repair buffers", "wire*"),
    ("fanout and repair buffers", "split*"),
    ("hold buffers", "hold*"),
    ("hold buffers", "delay cells"),
    ("port buffers", "input*"),
    ("port buffers", "output*"),
    ("port buffers", "scan port buffers"),
    ("port buffers", "ECO port buffers"),
    ("tie cells", "from synthesis"),
    ("tie cells", "at SRAM pins, grouped by the flow"),
    ("tie cells", "at register pins, grouped by the flow"),
    ("tie cells", "added by repair"),
    ("tie cells", "scan lockup ties"),
    ("antenna diodes", "diodes"),
]
APART = [("apart", "macros"), ("apart", "fill"), ("apart", "decap"), ("apart", "tap"), ("apart", "spare cells")]


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def is_flop(master):
    return master.startswith(("sg13g2_sdf", "sg13g2_df"))


def is_latch(master):
    return master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate")


def is_gate(master):
    return master.startswith(("sg13g2_slgcp", "sg13g2_lgcp"))


def pattern_of(name):
    return re.sub(r"\d+", "N", name)


def classify(name, master, views, synthesized):
    view = views.get(master)
    if view is None:
        return ("unclassified", f"{pattern_of(name)} ({master}, no cell view)")
    if view.kind == "block":
        return APART[0]
    if master.startswith("sg13g2_fill"):
        return APART[1]
    if master.startswith("sg13g2_decap"):
        return APART[2]
    if "tap" in master.lower():
        return APART[3]
    if SPARE_NAME.match(name):
        return APART[4]
    if view.kind == "antenna" or ANTENNA_NAME.match(name):
        return ("antenna diodes", "diodes")
    if master in LEVEL:
        if name.startswith("scan_lockup_"):
            return ("tie cells", "scan lockup ties")
        if name in synthesized:
            return ("tie cells", "from synthesis")
        if SRAM_TIE_NAME.match(name):
            return ("tie cells", "at SRAM pins, grouped by the flow")
        if REGISTER_TIE_NAME.match(name):
            return ("tie cells", "at register pins, grouped by the flow")
        return ("tie cells", "added by repair")
    if master.startswith("sg13g2_sdf"):
        return ("flops", "scan flops")
    if master.startswith("sg13g2_df"):
        return ("flops", "plain flops")
    if is_latch(master):
        return ("flops", "latches")
    if TRUNK_NAME.match(name):
        return ("clock tree", "trunk buffers")
    if BALANCE_NAME.match(name):
        return ("clock tree", "balance buffers")
    if TREE_NAME.match(name):
        return ("clock tree", "tree inverters (clkbuf*)" if "_inv_" in master else "tree buffers (clkbuf*)")
    if ECO_LEG_NAME.match(name):
        return ("clock tree", "test-leg delay cells (ECO)")
    if ECO_PORT_NAME.match(name):
        return ("port buffers", "ECO port buffers")
    if SRAM_BRANCH_NAME.match(name):
        return ("clock tree", "SRAM clock branch")
    if SRAM_LAUNCH_NAME.match(name):
        return ("clock tree", "SRAM launch leaves")
    if TEST_LEG_NAME.match(name):
        return ("clock tree", "test-leg chain and delay cells")
    if CONTROL_TREE_NAME.match(name):
        tree = CONTROL_TREE_NAME.match(name).group(1)
        return ("scan enable and reset trees", {"scan_en": "scan enable", "scan_mode": "scan mode"}.get(tree, "resets"))
    if ROOT_MUX_NAME.search(name):
        return ("clock tree", "root muxes")
    if is_gate(master):
        return ("clock tree", "clock gates")
    if HOLD_NAME.match(name):
        return ("hold buffers", "hold*")
    if master.startswith("sg13g2_dlygate"):
        return ("hold buffers", "delay cells")
    if PORT_NAME.match(name):
        return ("port buffers", name.rstrip("0123456789") + "*")
    if SCAN_PORT_NAME.match(name):
        return ("port buffers", "scan port buffers")
    if REPAIR_NAME.match(name):
        return ("fanout and repair buffers", name.rstrip("0123456789") + "*")
    if REMAP_NAME.match(name):
        return ("logic", "gates rebuilt by timing repair (remap*)")
    if CLONE_NAME.match(name):
        return ("logic", "gates cloned by timing repair (clone*)")
    if name in synthesized:
        return ("logic", "buffers and inverters from synthesis" if is_buffer(master) else "gates from synthesis")
    return ("unclassified", pattern_of(name))


def count_classes(design, views, synthesized):
    counts = collections.Counter()
    areas = collections.Counter()
    members = collections.defaultdict(list)
    for name, master in design.masters.items():
        row = classify(name, master, views, synthesized)
        counts[row] += 1
        areas[row] += views[master].area if master in views and views[master].area else 0.0
        members[row].append(name)
    return counts, areas, members


# CONNECTIVITY

class Graph:
    def __init__(self, design, views):
        self.design = design
        self.views = views
        self.masters = design.masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for net, members in design.nets.items():
            for instance, pin in members:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if design.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction is not None:
                    self.loads[net].append((instance, pin))
        self.clock_roots = {}

    def direction(self, instance, pin):
        view = self.views.get(self.masters.get(instance))
        if view is None:
            return None
        return view.pins.get(pin, "INPUT")

    def master(self, instance):
        return self.masters.get(instance, "")

    def inputs(self, instance):
        view = self.views.get(self.master(instance))
        if view is None:
            return []
        return [pin for pin, direction in view.pins.items()
                if direction == "INPUT" and (instance, pin) in self.net_of]

    def outputs(self, instance):
        view = self.views.get(self.master(instance))
        if view is None:
            return []
        return [self.net_of[(instance, pin)] for pin, direction in view.pins.items()
                if direction == "OUTPUT" and (instance, pin) in self.net_of]

    def input_net(self, instance, pin="A"):
        return self.net_of.get((instance, pin))

    def is_block(self, instance):
        view = self.views.get(self.master(instance))
        return view is not None and view.kind == "block"

    def is_sequential(self, instance):
        master = self.master(instance)
        return instance == "PIN" or is_flop(master) or is_latch(master) or is_gate(master) or self.is_block(instance)

    # The functional clock of a register, through buffers, clock gates and the A0 side of each root mux.
    def clock_root(self, net, tree_only=False):
        key = (net, tree_only)
        if key in self.clock_roots:
            return self.clock_roots[key]
        self.clock_roots[key] = "unknown"
        driver = self.driver.get(net)
        if driver is None:
            root = "unknown"
        elif driver[0] == "PIN":
            root = driver[1]
        else:
            instance = driver[0]
            master = self.master(instance)
            if is_buffer(master):
                root = self.clock_root(self.input_net(instance), tree_only)
            elif is_gate(master) and not tree_only:
                root = self.clock_root(self.input_net(instance, "CLK"), tree_only)
            elif master.startswith("sg13g2_mux2") and not tree_only:
                root = self.clock_root(self.input_net(instance, "A0"), tree_only)
            else:
                root = instance
        self.clock_roots[key] = root
        return root

    def register_clock(self, instance, tree_only=False):
        master = self.master(instance)
        for pin in ("CLK", "GATE_N", "GATE", "A_CLK"):
            if (instance, pin) in self.net_of and (is_flop(master) or is_latch(master) or self.is_block(instance)
                                                    or is_gate(master)):
                return self.clock_root(self.net_of[(instance, pin)], tree_only)
        return None

    # Sequential starts of a net, back through combinational cells.
    def starts(self, net):
        found = set()
        seen = {net}
        waiting = [net]
        while waiting and len(seen) < SEARCH_LIMIT:
            current = waiting.pop()
            driver = self.driver.get(current)
            if driver is None:
                found.add(("none", None, None))
                continue
            instance, pin = driver
            master = self.master(instance)
            if instance == "PIN":
                found.add(("port", pin, None))
            elif master in LEVEL:
                found.add(("tie", instance, None))
            elif self.is_sequential(instance):
                found.add(("macro" if self.is_block(instance) else "register", instance, pin))
            else:
                for input_pin in self.inputs(instance):
                    following = self.net_of[(instance, input_pin)]
                    if following not in seen:
                        seen.add(following)
                        waiting.append(following)
        return found

    # Sequential ends of a net, forward through combinational cells.
    def ends(self, net):
        found = set()
        seen = {net}
        waiting = [net]
        while waiting and len(seen) < SEARCH_LIMIT:
            current = waiting.pop()
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN" or self.is_sequential(instance):
                    found.add((instance, pin))
                    continue
                for following in self.outputs(instance):
                    if following not in seen:
                        seen.add(following)
                        waiting.append(following)
        return found


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def hpwl(design, points):
    points = [point for point in points if point is not None]
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def minimum_buffers(sinks, limit=FANOUT_LIMIT):
    return 0 if sinks <= limit else math.ceil((sinks - limit) / (limit - 1))


def end_kind(graph, instance, pin):
    if instance == "PIN":
        return "output port"
    master = graph.master(instance)
    if graph.is_block(instance):
        return f"SRAM {bus(pin)}"
    if is_gate(master):
        return f"clock gate {pin}"
    if is_latch(master):
        return f"latch {pin}"
    if is_flop(master):
        return f"flop {pin}"
    return f"{master} {pin}"


# TIE CELLS

def tie_analysis(graph, ties):
    groups = collections.defaultdict(lambda: {"ties": set(), "pins": 0, "buffers": set(), "per_owner": collections.Counter()})
    buffers = collections.defaultdict(set)
    buffered_ties = set()
    per_macro = collections.Counter()
    for tie in ties:
        level = LEVEL[graph.master(tie)]
        waiting = list(graph.outputs(tie))
        seen = set(waiting)
        while waiting:
            net = waiting.pop()
            for instance, pin in graph.loads.get(net, []):
                if instance != "PIN" and is_buffer(graph.master(instance)):
                    for following in graph.outputs(instance):
                        if following not in seen:
                            seen.add(following)
                            waiting.append(following)
                    buffers[level].add(instance)
                    buffered_ties.add(tie)
                    continue
                group = groups[(end_kind(graph, instance, pin), level)]
                group["ties"].add(tie)
                group["pins"] += 1
                if graph.is_block(instance):
                    group["per_owner"][instance] += 1
                    per_macro[(instance, level)] += 1
    return groups, buffers, buffered_ties, per_macro


# HOLD BUFFERS

def hold_analysis(graph, holds):
    holds = set(holds)
    heads = [name for name in holds if graph.driver.get(graph.input_net(name), ("", ""))[0] not in holds]
    categories = collections.defaultdict(lambda: {"chains": 0, "buffers": 0, "ends": 0, "masters": collections.Counter(),
                                                  "lengths": [], "paths": []})
    examples = {}
    for head in heads:
        chain = []
        end_pins = []
        longest = {head: [graph.master(head)]}
        waiting = [head]
        while waiting:
            instance = waiting.pop()
            chain.append(instance)
            for net in graph.outputs(instance):
                for load, pin in graph.loads.get(net, []):
                    if load in holds:
                        longest[load] = longest[instance] + [graph.master(load)]
                        waiting.append(load)
                    else:
                        end_pins.append((load, pin))
        starts = graph.starts(graph.input_net(head))
        ends = set()
        for load, pin in end_pins:
            if load == "PIN" or graph.is_sequential(load):
                ends.add((load, pin))
            else:
                for net in graph.outputs(load):
                    ends |= graph.ends(net)
        category = hold_category(graph, starts, ends)
        record = categories[category]
        record["chains"] += 1
        record["buffers"] += len(chain)
        record["ends"] += len(ends)
        record["lengths"].append(len(chain))
        record["paths"].append(max(longest.values(), key=len))
        for instance in chain:
            record["masters"][graph.master(instance)] += 1
        examples.setdefault(category, (sorted(starts, key=str)[:1], sorted(ends)[:1]))
    return categories, examples


def hold_category(graph, starts, ends):
    kinds = set()
    for instance, pin in ends:
        if instance == "PIN":
            kinds.add("output ports")
            continue
        master = graph.master(instance)
        if graph.is_block(instance):
            kinds.add(f"SRAM {bus(pin)}")
        elif pin == "SCD":
            start_trees = {graph.register_clock(start, True) for kind, start, _ in starts if kind == "register"}
            end_tree = graph.register_clock(instance, True)
            ports = any(kind == "port" for kind, _, _ in starts)
            if ports:
                kinds.add("scan shift from scan_in")
            elif start_trees and start_trees != {end_tree}:
                kinds.add("scan shift across clock trees")
            else:
                kinds.add("scan shift within one tree")
        elif pin in ("RESET_B",):
            kinds.add("reset pins")
        elif pin == "SCE":
            kinds.add("scan enable pins")
        elif is_gate(master):
            kinds.add("clock gate enables")
        else:
            start_kinds = {kind for kind, _, _ in starts}
            end_clock = graph.register_clock(instance)
            start_clocks = {graph.register_clock(start) for kind, start, _ in starts if kind == "register"}
            if "port" in start_kinds:
                kinds.add("register inputs from ports")
            elif "macro" in start_kinds:
                kinds.add("register inputs from SRAM read data")
            elif start_clocks - {end_clock}:
                kinds.add("register inputs across clocks")
            else:
                kinds.add("register inputs within one clock")
    if not kinds:
        return "no sequential end found"
    srams = sorted(kind[5:] for kind in kinds if kind.startswith("SRAM "))
    others = sorted(kind for kind in kinds if not kind.startswith("SRAM "))
    if srams:
        return "SRAM " + ", ".join(srams) + (" and " + ", ".join(others) if others else "")
    return " and ".join(others)


# REPAIR BUFFERS

def repair_analysis(graph, repairs, port_buffers):
    repairs = set(repairs)
    transparent = set(port_buffers)

    def root_of(instance):
        seen = set()
        while instance in repairs and instance not in seen:
            seen.add(instance)
            driver = graph.driver.get(graph.input_net(instance))
            if driver is None:
                return ("none", None)
            instance = driver[0] if driver[0] != "PIN" else ("PIN", driver[1])
            if isinstance(instance, tuple):
                return instance
        return (instance, graph.net_of.get((instance, "A")))

    trees = collections.defaultdict(set)
    for name in repairs:
        root = root_of(name)
        trees[root[0] if root[0] != "PIN" else "PIN:" + root[1]].add(name)

    records = []
    for root, members in trees.items():
        sinks = []
        for instance in members:
            for net in graph.outputs(instance):
                for load, pin in graph.loads.get(net, []):
                    if load not in repairs:
                        sinks.append((load, pin))
        label = root
        kind = "logic"
        if root.startswith("PIN:"):
            label, kind = root[4:], "port"
        elif root in transparent:
            port = graph.driver.get(graph.input_net(root))
            label, kind = (port[1] if port and port[0] == "PIN" else root), "port"
        elif graph.master(root) in LEVEL:
            kind = "tie"
        elif graph.is_sequential(root):
            kind = "register"
        pins = collections.Counter(pin if load != "PIN" else "port" for load, pin in sinks)
        root_point = graph.design.places.get(root)
        points = [root_point] + [graph.design.places.get(load) for load, _ in sinks]
        records.append({"root": label, "kind": kind, "buffers": len(members), "sinks": len(sinks), "pins": pins,
                        "wire": hpwl(graph.design, points), "members": members})
    return records


def repair_category(record):
    pins = record["pins"]
    total = max(record["sinks"], 1)
    if record["kind"] == "tie":
        return "constant nets behind tie cells"
    if pins["RESET_B"] > total / 2:
        return "reset nets"
    if pins["SCE"] > total / 2:
        return "scan enable pins (SCE)"
    if record["sinks"] >= HIGH_FANOUT:
        return f"other nets of {HIGH_FANOUT} loads or more"
    if record["wire"] >= LONG_WIRE:
        return f"nets under {HIGH_FANOUT} loads spanning {LONG_WIRE:.0f} um or more"
    return f"nets under {HIGH_FANOUT} loads spanning less than {LONG_WIRE:.0f} um"


# CLOCK TREES

def clock_analysis(graph, tree_cells):
    tree_cells = set(tree_cells)
    trees = collections.defaultdict(lambda: {"cells": collections.Counter(), "sinks": collections.Counter(),
                                             "leaves": 0, "depth": 0})
    depth_of = {}

    def root_and_depth(instance):
        if instance in depth_of:
            return depth_of[instance]
        driver = graph.driver.get(graph.input_net(instance))
        if driver is None:
            result = ("unknown", 1)
        elif driver[0] == "PIN":
            result = (driver[1], 1)
        elif driver[0] in tree_cells:
            root, depth = root_and_depth(driver[0])
            result = (root, depth + 1)
        else:
            result = (driver[0], 1)
        depth_of[instance] = result
        return result

    for instance in tree_cells:
        root, depth = root_and_depth(instance)
        tree = trees[root]
        master = graph.master(instance)
        if TRUNK_NAME.match(instance):
            tree["cells"]["trunk"] += 1
        elif BALANCE_NAME.match(instance):
            tree["cells"]["balance"] += 1
        elif "_inv_" in master:
            tree["cells"]["inverters"] += 1
        else:
            tree["cells"]["buffers"] += 1
        tree["depth"] = max(tree["depth"], depth)
        leaf = False
        for net in graph.outputs(instance):
            for load, pin in graph.loads.get(net, []):
                if load in tree_cells:
                    continue
                leaf = True
                tree["sinks"][sink_kind(graph, load, pin)] += 1
        tree["leaves"] += leaf
    return trees


def sink_kind(graph, instance, pin):
    if instance == "PIN":
        return "ports"
    master = graph.master(instance)
    if graph.is_block(instance):
        return "SRAM clock pins"
    if is_gate(master):
        return "clock gates"
    if master.startswith("sg13g2_mux2"):
        return "root muxes"
    if is_latch(master):
        return "latches"
    if is_flop(master):
        return "flops"
    return "other"


def tree_label(graph, root):
    if root == "unknown" or root in graph.design.ports:
        return root
    master = graph.master(root)
    return f"{root} ({master})"


# FLOW SETTINGS

def read_flow(flow):
    if not flow:
        return ""
    files = sorted(glob.glob(os.path.join(flow, "*.tcl")))
    if not files:
        fail(f"{flow} holds no flow scripts")
    return "\n".join(read_text(path) for path in files)


def excluded_patterns(flow_text):
    patterns = []
    for block in re.findall(r"set_dont_use\s+\{([^}]*)\}", flow_text):
        patterns += block.split()
    for line in re.findall(r"set_dont_use\s+([^{\s][^\n]*)", flow_text):
        patterns += line.split()
    return patterns


# LIBERTY

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        if not starts:
            fail(f"{path} holds no cells")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells.setdefault(name, text[start:end])
    return cells


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", text)]


# Rise delay at the smallest input slew, taken at the given load along the first row of the table.
def cell_delay(cells, name, load):
    block = cells.get(name)
    if block is None:
        fail(f"the timing views hold no {name}")
    match = re.search(r"cell_rise\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not match:
        fail(f"{name} has no cell_rise table")
    table_text = match.group(1)
    loads = numbers(re.search(r"index_2[\s\\]*\([\s\\]*\"([^\"]*)\"", table_text).group(1))
    row = numbers(re.search(r"values[\s\\]*\([\s\\]*\"([^\"]*)\"", table_text).group(1))
    for index in range(len(loads) - 1):
        if loads[index] <= load <= loads[index + 1]:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return row[index] + share * (row[index + 1] - row[index])
    return row[0] if load < loads[0] else row[-1]


# Hold time of a macro pin at the smallest slews, the largest of its rise and fall tables.
def pin_hold(cells, macro, pin):
    block = cells.get(macro)
    if block is None:
        fail(f"the timing views hold no {macro}")
    match = re.search(rf"(?:pin|bus)\s*\(\s*\"?{re.escape(pin)}[\[\")]", block)
    if not match:
        return None
    body = block[match.end():]
    for following in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)", body):
        if following.group(1) != pin:
            body = body[:following.start()]
            break
    found = []
    for hold in re.finditer(r"timing_type\s*:\s*\"?hold_rising\"?\s*;(.*?)\n\s*\}\s*\n\s*\}", body, re.S):
        found += [numbers(value)[0] for value in re.findall(r"values[\s\\]*\([\s\\]*\"([^\"]*)\"", hold.group(1))]
    return max(found) if found else None


# RECORD

def table(headers, rows):
    widths = [max([len(str(header))] + [len(str(row[index])) for row in rows]) for index, header in enumerate(headers)]
    align = ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{str(cell):{align[index]}{widths[index]}}" for index, cell in enumerate(cells)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def number(value):
    return f"{value:,}"


def stage_label(path):
    return os.path.splitext(os.path.basename(path))[0]


def section_title(text):
    return [text, "-" * len(text), ""]


def class_total(counts, name):
    return sum(counts[row] for row in ROWS if row[0] == name)


def growth(stages, counted, name):
    values = [class_total(counts, name) for counts, _, _ in counted]
    steps = [(values[index] - values[index - 1], stages[index][0]) for index in range(1, len(values))]
    added, label = max(steps)
    return added, label, values[-1]


def growth_sentence(stages, counted, name):
    added, label, total = growth(stages, counted, name)
    if total == 0 or added <= 0:
        return ""
    return f"The largest step is {label}, which adds {number(added)} of the {number(total)}."


def main():
    parser = argparse.ArgumentParser(description="Counts the standard cells of a layout by class and traces the causes.")
    parser.add_argument("--def", dest="final", required=True, help="DEF of the final layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage-defs", nargs="*", default=[], help="DEF files of earlier stages, in flow order")
    parser.add_argument("--lef", nargs="*", default=None, help="cell views (default: the platform's LEF)")
    parser.add_argument("--liberty", nargs="*", default=[], help="fast corner timing views of the cells and the SRAM")
    parser.add_argument("--flow", default=None, help="folder of the flow scripts, for the excluded cells")
    parser.add_argument("--run", default=None, help="name of the run that built the layout")
    parser.add_argument("--out", required=True, help="record to write")
    parser.add_argument("--against", nargs=3, metavar=("NAME", "FINAL", "SYNTH"), default=None,
                        help="another layout's final DEF and synthesized netlist, counted by class beside this one")
    arguments = parser.parse_args()

    lefs = arguments.lef if arguments.lef is not None else default_lefs()
    if not lefs:
        fail("no cell views found; give --lef")
    views = read_lefs(lefs)

    synth = read_verilog(arguments.synth, views)
    synthesized = set(synth.masters)
    stages = [("synthesis", synth)]
    for path in arguments.stage_defs:
        stages.append((stage_label(path), read_def(path, with_nets=False)))
    final = read_def(arguments.final, with_nets=True)
    stages.append((stage_label(arguments.final), final))

    missing = sorted({master for _, design in stages for master in design.masters.values() if master not in views})
    if missing:
        fail(f"cells without a view: {' '.join(missing[:5])}")

    counted = [count_classes(design, views, synthesized) for _, design in stages]
    against = None
    if arguments.against:
        name, other_def, other_synth = arguments.against
        other = read_def(other_def, with_nets=False)
        other_missing = sorted({master for master in other.masters.values() if master not in views})
        if other_missing:
            fail(f"cells of {name} without a view: {' '.join(other_missing[:5])}")
        against = (name, count_classes(other, views, set(read_verilog(other_synth, views).masters)))
    arguments.against_counts = against
    members = counted[-1][2]
    graph = Graph(final, views)

    def named(name, rows=None):
        return [instance for row in ROWS if row[0] == name and (rows is None or row[1] in rows)
                for instance in members[row]]

    causes = {
        "ties": tie_analysis(graph, named("tie cells")),
        "holds": hold_analysis(graph, named("hold buffers")),
        "repairs": repair_analysis(graph, named("fanout and repair buffers"), named("port buffers")),
        "trees": clock_analysis(graph, named("clock tree", {"tree buffers (clkbuf*)", "tree inverters (clkbuf*)",
                                                            "trunk buffers", "balance buffers"})),
    }
    flow_text = read_flow(arguments.flow)
    liberty = read_liberty(arguments.liberty) if arguments.liberty else {}
    write_record(arguments, stages, counted, graph, causes, flow_text, liberty)


def write_record(arguments, stages, counted, graph, causes, flow_text, liberty):
    labels = [label for label, _ in stages]
    final_counts, final_areas, final_members = counted[-1]
    against = arguments.against_counts
    unclassified = sorted({row for counts, _, _ in counted for row in counts if row[0] == "unclassified"})
    if against:
        unclassified = sorted(set(unclassified) | {row for row in against[1][0] if row[0] == "unclassified"})
    standard = ROWS + unclassified
    totals = [sum(counts[row] for row in standard) for counts, _, _ in counted]
    total_area = sum(final_areas[row] for row in standard)
    folder = os.path.relpath(os.path.dirname(os.path.abspath(arguments.final)))
    stage_folders = sorted({os.path.relpath(os.path.dirname(os.path.abspath(path))) for path in arguments.stage_defs}
                           - {folder})
    source = folder + "".join(f", with stage DEFs from {other}" for other in stage_folders)
    run = f" (run {arguments.run})" if arguments.run else ""
    lines = [f"Written by scripts/cell_classes.py from {source}{run}.", ""]
    title = "Standard cells by class"
    lines += [title, "=" * len(title), ""]
    against_total = sum(against[1][0][row] for row in standard) if against else None
    beside = f", and the final layout of {against[0]} {number(against_total)}" if against else ""
    lines += [f"The layout in {folder} holds {number(totals[-1])} placed standard cells without fill, against "
              f"{number(totals[0])} in the synthesized netlist{beside}. Each cell is classed by its master and by the name "
              "that the step which added it gives it, and a cell that fits no class is listed by its name pattern. "
              "Fill, decap and tap cells, the spare cells and the macros are counted apart. Areas are those of the final "
              "layout.", ""]

    # CLASS TABLE
    rows = []
    classes = []
    for row in standard:
        if row[0] not in classes:
            classes.append(row[0])
    for name in classes:
        group = [row for row in standard if row[0] == name]
        values = [sum(counts[row] for row in group) for counts, _, _ in counted]
        if not any(values):
            continue
        area = sum(final_areas[row] for row in group)
        other = [number(sum(against[1][0][row] for row in group))] if against else []
        rows.append([f"**{name}**"] + [number(value) for value in values] + other
                    + [f"{area:,.0f}", f"{100 * area / total_area:.1f}"])
        for row in group:
            values = [counts[row] for counts, _, _ in counted]
            other = [number(against[1][0][row])] if against else []
            if any(values) or (against and against[1][0][row]):
                rows.append([f"{row[1]}"] + [number(value) for value in values] + other
                            + [f"{final_areas[row]:,.0f}", f"{100 * final_areas[row] / total_area:.1f}"])
    rows.append(["**standard cells**"] + [number(value) for value in totals]
                + ([number(against_total)] if against else []) + [f"{total_area:,.0f}", "100.0"])
    for row in APART:
        values = [counts[row] for counts, _, _ in counted]
        other = [number(against[1][0][row])] if against else []
        rows.append([f"{row[1]} (apart)"] + [number(value) for value in values] + other
                    + [f"{final_areas[row]:,.0f}", ""])
    lines += table(["Class"] + labels + ([against[0]] if against else []) + ["Area (um2)", "Share (%)"], rows)
    if unclassified:
        lines += ["Unclassified patterns: " + ", ".join(f"``{row[1]}``" for row in unclassified) + ".", ""]
    else:
        lines += ["No cell was left unclassified.", ""]

    lines += tie_section(stages, counted, causes["ties"])
    lines += hold_section(stages, counted, graph, causes["holds"], flow_text, liberty)
    lines += repair_section(stages, counted, causes["repairs"], flow_text)
    lines += clock_section(stages, counted, graph, causes["trees"])

    if unclassified:
        lines += section_title("Unclassified")
        lines += table(["Pattern"] + labels, [[row[1]] + [number(counts[row]) for counts, _, _ in counted]
                                             for row in unclassified])

    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines).rstrip() + "\n")
    print(f"wrote {arguments.out}: {number(totals[-1])} standard cells, {len(unclassified)} unclassified patterns")


def tie_section(stages, counted, cause):
    groups, buffers, buffered_ties, per_macro = cause
    final_counts = counted[-1][0]
    tie_total = class_total(final_counts, "tie cells")
    lines = section_title("Tie cells")
    rows = []
    for (kind, level), group in sorted(groups.items(), key=lambda item: (-item[1]["pins"], item[0])):
        if group["per_owner"]:
            needed = sum(math.ceil(count / FANOUT_LIMIT) for count in group["per_owner"].values())
            owners = len(group["per_owner"])
        else:
            needed = math.ceil(group["pins"] / FANOUT_LIMIT)
            owners = "-"
        through = "yes" if group["ties"] & buffered_ties else ""
        rows.append([kind, level, owners, number(group["pins"]), number(len(group["ties"])), through, number(needed)])
    lines += [f"The layout holds {number(tie_total)} tie cells. Each is followed through any buffers to the pins "
              "that it holds, which are grouped by pin and level. The last column gives the tie cells that a fanout "
              f"of {FANOUT_LIMIT} would need for each group on its own (per macro for the SRAM pins).", ""]
    lines += table(["Tied pins", "Level", "Macros", "Pins", "Tie cells", "Buffered", f"At fanout {FANOUT_LIMIT}"], rows)

    sram_ties = {tie for (kind, _), group in groups.items() if kind.startswith("SRAM") for tie in group["ties"]}
    sram_pins = sum(group["pins"] for (kind, _), group in groups.items() if kind.startswith("SRAM"))
    sram_needed = sum(math.ceil(count / FANOUT_LIMIT) for count in per_macro.values())
    other_needed = sum(math.ceil(group["pins"] / FANOUT_LIMIT) for (kind, _), group in groups.items()
                       if not kind.startswith("SRAM"))
    buffer_count = sum(len(members) for members in buffers.values())
    sentences = [growth_sentence(stages, counted, "tie cells")]
    if sram_ties:
        sentences.append(f"{number(len(sram_ties))} tie cells hold {number(sram_pins)} SRAM pins, "
                         f"{sram_pins / len(sram_ties):.2f} pins each. Shared by all the pins of one level on one "
                         f"macro, up to {FANOUT_LIMIT} apiece, {number(sram_needed)} would hold them.")
    if buffer_count:
        sentences.append(f"The other constants come from {len(buffered_ties)} tie cells "
                         f"({', '.join(sorted(buffered_ties))}) through {number(buffer_count)} buffers and inverters, "
                         f"which the repair buffer section counts. At a fanout of {FANOUT_LIMIT}, {number(other_needed)} "
                         "tie cells would hold these pins with no buffer between.")
    if tie_total > sram_needed + other_needed:
        sentences.append(f"The class is larger than its cause needs: {number(sram_needed + other_needed)} tie cells "
                         f"in groups of up to {FANOUT_LIMIT} neighbouring pins would replace the {number(tie_total)} "
                         f"tie cells and the {number(buffer_count)} buffers.")
    else:
        sentences.append(f"The count is within what a fanout of {FANOUT_LIMIT} per tie cell needs.")
    return lines + [" ".join(sentence for sentence in sentences if sentence), ""]


def hold_section(stages, counted, graph, cause, flow_text, liberty):
    categories, examples = cause
    final_counts, _, final_members = counted[-1]
    hold_total = class_total(final_counts, "hold buffers")
    lines = section_title("Hold buffers")
    rows = []
    for category, record in sorted(categories.items(), key=lambda item: -item[1]["buffers"]):
        masters = ", ".join(f"{master.replace('sg13g2_', '')} {count}"
                            for master, count in record["masters"].most_common(3))
        rows.append([category, number(record["chains"]), number(record["buffers"]),
                     f"{record['buffers'] / record['chains']:.1f}", max(record["lengths"]), masters])
    lines += [f"The layout holds {number(hold_total)} hold buffers. Each connected group of them (a chain) is "
              "traced back to its starting registers or ports and forward to its endpoints, and is classed by what "
              "it serves.", ""]
    lines += table(["Endpoints", "Chains", "Buffers", "Per chain", "Longest", "Cells"], rows)

    used = collections.Counter(graph.master(name) for row in ROWS if row[0] == "hold buffers"
                               for name in final_members[row])
    delay_cells = sorted(name for name in graph.views if name.startswith("sg13g2_dlygate"))
    sentences = [growth_sentence(stages, counted, "hold buffers"),
                 "The chains are built of " + ", ".join(f"{master} ({number(count)})" for master, count
                                                        in used.most_common()) + "."]
    sram = sum(record["buffers"] for category, record in categories.items() if category.startswith("SRAM"))
    if sram:
        sentences.append(f"{number(sram)} of the {number(hold_total)} serve SRAM inputs.")
    if delay_cells and not any(master in delay_cells for master in used):
        patterns = excluded_patterns(flow_text)
        barring = sorted({pattern for pattern in patterns for name in delay_cells if fnmatch.fnmatch(name, pattern)})
        if barring:
            sentences.append(f"None of the kit's delay cells ({', '.join(delay_cells)}) is used, because the repair "
                             f"cell exclusion {', '.join(f'``{pattern}``' for pattern in barring)} covers them "
                             "along with the latches.")
        else:
            sentences.append(f"None of the kit's delay cells ({', '.join(delay_cells)}) is used.")
    lines += [" ".join(sentence for sentence in sentences if sentence), ""]

    if liberty:
        load = 0.005
        names = sorted(set(used) | {name for name in delay_cells if name in liberty})
        delays = {name: cell_delay(liberty, name, load) for name in names}
        rows = [[name, f"{1000 * delays[name]:.0f}"] for name in names]
        lines += [f"Cell delays at the fast corner (rise, smallest input slew, {load} pF load):", ""]
        lines += table(["Cell", "Delay (ps)"], rows)
        macro = next((graph.master(name) for name in graph.masters if graph.is_block(name)), None)
        holds = []
        if macro:
            for pin in ("A_DIN", "A_ADDR", "A_WEN", "A_REN", "A_MEN", "A_BM"):
                value = pin_hold(liberty, macro, pin)
                if value is not None:
                    holds.append(f"{pin} {1000 * value:.0f} ps")
        sentences = []
        if holds:
            sentences.append(f"The SRAM asks for hold times at the fast corner of {', '.join(holds)} at the smallest "
                             "slews, which the registers that feed it must cover on top of the margin of hold repair.")
        slowest = max((name for name in delay_cells if name in delays), key=lambda name: delays[name], default=None)
        if slowest:
            estimate = 0
            for record in categories.values():
                for path in record["paths"]:
                    estimate += math.ceil(sum(delays.get(master, delays[slowest]) for master in path) / delays[slowest])
            fastest = min(used, key=lambda name: delays[name])
            sentences.append(f"One {slowest} delays as much as {delays[slowest] / delays[fastest]:.1f} "
                             f"{fastest}. Built of {slowest} alone, the longest path of each chain would need about "
                             f"{number(estimate)} cells in place of {number(hold_total)}.")
            if any(master in delay_cells for master in used):
                sentences.append("Repair may use the delay cells, and it still takes a buffer where a short delay "
                                 "is enough, so the class is within about "
                                 f"{100 * (hold_total - estimate) / max(estimate, 1):.0f}% of that bound.")
            else:
                sentences.append("The class is larger than its cause needs while the delay cells are excluded from "
                                 "repair.")
        lines += [" ".join(sentences), ""]

    lines += ["Examples of each group:", ""]
    for category, (starts, ends) in sorted(examples.items()):
        if starts and ends:
            start = starts[0][1] or starts[0][0]
            end = "/".join(ends[0])
            lines.append(f"* {category}: ``{start}`` to ``{end}``")
    return lines + [""]


def repair_section(stages, counted, records, flow_text):
    final_counts = counted[-1][0]
    repair_total = class_total(final_counts, "fanout and repair buffers")
    lines = section_title("Fanout and repair buffers")
    categories = collections.defaultdict(lambda: {"nets": 0, "buffers": 0, "sinks": 0, "minimum": 0,
                                                  "prefixes": collections.Counter()})
    for record in records:
        category = categories[repair_category(record)]
        category["nets"] += 1
        category["buffers"] += record["buffers"]
        category["sinks"] += record["sinks"]
        category["minimum"] += minimum_buffers(record["sinks"])
        for member in record["members"]:
            category["prefixes"][member.rstrip("0123456789")] += 1
    rows = []
    for name, category in sorted(categories.items(), key=lambda item: -item[1]["buffers"]):
        prefixes = ", ".join(f"{prefix} {count}" for prefix, count in category["prefixes"].most_common(3))
        rows.append([name, number(category["nets"]), number(category["sinks"]), number(category["buffers"]),
                     number(category["minimum"]), prefixes])
    lines += [f"The layout holds {number(repair_total)} buffers and inverters added by drive and timing repair. "
              "Each is traced up through other repair buffers to the cell or port that drives the original net. The "
              f"buffers of one net are set against the fewest that a fanout of {FANOUT_LIMIT} needs for its loads, "
              "and its span is the bounding box of the driver and the loads.", ""]
    lines += table(["Original nets", "Nets", "Loads", "Buffers", f"Fewest at {FANOUT_LIMIT}", "Names"], rows)
    biggest = sorted(records, key=lambda record: -record["buffers"])[:8]
    rows = [[record["root"], record["kind"], number(record["sinks"]), number(record["buffers"]),
             number(minimum_buffers(record["sinks"])), f"{record['wire']:,.0f}",
             ", ".join(f"{pin} {count}" for pin, count in record["pins"].most_common(2))] for record in biggest]
    lines += ["The nets with the most repair buffers:", ""]
    lines += table(["Driver", "Kind", "Loads", "Buffers", f"Fewest at {FANOUT_LIMIT}", "Span (um)", "Load pins"], rows)

    minimum = sum(category["minimum"] for category in categories.values())
    small = sum(category["buffers"] for name, category in categories.items() if name.startswith("nets under"))
    short = sum(category["buffers"] for name, category in categories.items() if "less than" in name)
    sentences = [growth_sentence(stages, counted, "fanout and repair buffers"),
                 f"A fanout of {FANOUT_LIMIT} alone needs {number(minimum)} of the {number(repair_total)}."]
    if small:
        sentences.append(f"{number(small)} sit on nets of fewer than {HIGH_FANOUT} loads, where the limit needs few, "
                         f"and {number(short)} of these on nets that span less than {LONG_WIRE:.0f} um, so they were "
                         "added for slew or delay on the estimated wires rather than for fanout or length.")
    if "-skip_buffer_removal" in flow_text:
        sentences.append("The later timing repairs run with -skip_buffer_removal, so no repair buffer is taken out "
                         "once it is placed.")
    if repair_total > 2 * minimum:
        constants = sum(category["buffers"] for name, category in categories.items() if name.startswith("constant"))
        needs = ["fanout trees for scan enable and reset built at the limit",
                 "a repair pass that removes the buffers that timing no longer needs"]
        if constants > 0.05 * repair_total:
            needs.insert(0, "the constants held by tie cells in place of buffer trees")
        sentences.append("The class is larger than its fanout needs. A smaller count would need "
                         + ", ".join(needs[:-1]) + " and " + needs[-1] + ".")
    return lines + [" ".join(sentence for sentence in sentences if sentence), ""]


def clock_section(stages, counted, graph, trees):
    final_counts = counted[-1][0]
    clock_total = class_total(final_counts, "clock tree")
    lines = section_title("Clock trees")
    grouped = collections.OrderedDict()
    for root, tree in sorted(trees.items(), key=lambda item: -sum(item[1]["cells"].values())):
        key = pattern_of(root).replace("N", "*") if "u_word_gate" in root else root
        entry = grouped.setdefault(key, {"trees": 0, "cells": collections.Counter(), "sinks": collections.Counter(),
                                         "leaves": 0, "depth": 0, "clusters": 0, "minimum": 0, "root": root})
        sinks = sum(tree["sinks"].values())
        entry["trees"] += 1
        entry["cells"].update(tree["cells"])
        entry["sinks"].update(tree["sinks"])
        entry["leaves"] += tree["leaves"]
        entry["depth"] = max(entry["depth"], tree["depth"])
        entry["clusters"] += math.ceil(sinks / LEAF_CLUSTER)
        entry["minimum"] += max(1, minimum_buffers(sinks)) if sinks else 0
    rows = []
    for key, entry in grouped.items():
        label = key if entry["trees"] > 1 else tree_label(graph, key)
        rows.append([label, entry["trees"], number(entry["cells"]["buffers"]), number(entry["cells"]["inverters"]),
                     number(entry["cells"]["trunk"] + entry["cells"]["balance"]), number(entry["leaves"]),
                     number(entry["clusters"]), entry["depth"],
                     ", ".join(f"{kind} {count}" for kind, count in entry["sinks"].most_common())])
    lines += [f"The layout holds {number(clock_total)} clock tree cells, with the root muxes and clock gates. Each "
              "buffer or inverter of a tree is traced up to the port, mux or gate that the tree hangs on, and the "
              f"trees of the word gates are summed. Leaves are the tree cells that drive sinks, set against the "
              f"sinks in clusters of {LEAF_CLUSTER}.", ""]
    lines += table(["Root", "Trees", "Buffers", "Inverters", "Trunk", "Leaves", f"Sinks / {LEAF_CLUSTER}", "Depth",
                    "Sinks"], rows)
    built = sum(sum(entry["cells"].values()) for entry in grouped.values())
    leaves = sum(entry["leaves"] for entry in grouped.values())
    clusters = sum(entry["clusters"] for entry in grouped.values())
    minimum = sum(entry["minimum"] for entry in grouped.values())
    inverters = sum(entry["cells"]["inverters"] for entry in grouped.values())
    sentences = [growth_sentence(stages, counted, "clock tree"),
                 f"The trees hold {number(built)} buffers and inverters, where a fanout of {FANOUT_LIMIT} alone "
                 f"would need {number(minimum)} for the same sinks. Their {number(leaves)} leaves are close to the "
                 f"{number(clusters)} clusters of {LEAF_CLUSTER}, so the surplus lies in the levels above the leaves."]
    if inverters:
        sentences.append(f"{number(inverters)} of the cells are inverters, which stand in pairs, so a level built of "
                         "them costs two cells.")
    sentences.append("The upper levels carry each clock across the core and balance its arrivals, so the class is "
                     "larger than the fanout limit needs but not larger than its trees need. A smaller count would "
                     "need fewer levels above the leaves, which only a looser skew bound or sinks placed closer "
                     "together would allow.")
    return lines + [" ".join(sentence for sentence in sentences if sentence), ""]


if __name__ == "__main__":
    main()
