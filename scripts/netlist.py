import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[().,;{}]|\[[^\]]*\]")
SKIP = {"wire", "input", "output", "inout", "reg", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}

    def connect(self, outputs):
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if pin in outputs.get(instance.master, ()):
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_text(path, tool):
    if not os.path.isfile(path):
        fail(tool, f"cannot read {path}")
    with open(path) as channel:
        return channel.read()


def fail(tool, message):
    print(f"{tool}: {message}", file=sys.stderr)
    sys.exit(1)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for body in text.split(";"):
        body = body.strip()
        if body:
            yield body


def expand(connection, widths, pin):
    connection = connection.strip()
    if not connection:
        return [(pin, None)]
    if connection.startswith("{"):
        if not connection.endswith("}"):
            raise NetlistError(f"unclosed concatenation on pin {pin}")
        parts = [part.strip() for part in connection[1:-1].split(",")]
        bits = []
        for part in parts:
            bits.extend(expand_bus(part, widths))
        count = len(bits)
        return [(f"{pin}[{count - 1 - index}]", bit) for index, bit in enumerate(bits)]
    bits = expand_bus(connection, widths)
    if len(bits) == 1:
        return [(pin, bits[0])]
    count = len(bits)
    return [(f"{pin}[{count - 1 - index}]", bit) for index, bit in enumerate(bits)]


def expand_bus(part, widths):
    if re.fullmatch(r"\d+'[bhd][0-9a-fA-F_xz]+", part):
        base = {"b": 2, "h": 16, "d": 10}[part.split("'")[1][0]]
        size = int(part.split("'")[0])
        value = int(part.split("'")[1][1:].replace("_", ""), base)
        return [f"1'b{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)]
    match = re.fullmatch(r"(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]", part)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{plain(match.group(1))}[{bit}]" for bit in range(high, low + step, step)]
    name = part.strip()
    if name.startswith("\\"):
        return [plain(name)]
    match = re.fullmatch(r"([\w$]+)\s*(\[\d+\])?", name)
    if not match:
        raise NetlistError(f"cannot read connection {part!r}")
    if match.group(2) is None and name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name.replace(" ", "")]


def read_verilog(path, tool, outputs):
    text = read_text(path, tool)
    netlist = Netlist()
    widths = {}
    seen_end = False
    for body in statements(text):
        words = body.split(None, 1)
        head = words[0]
        if head == "module":
            netlist.module = re.match(r"module\s+(\S+?)\s*\(", body + "(").group(1)
            continue
        if head == "endmodule":
            seen_end = True
            continue
        if head.startswith("endmodule"):
            seen_end = True
            body = body[len("endmodule"):].strip()
            if not body:
                continue
            words = body.split(None, 1)
            head = words[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.+)", body, re.S)
            for name in match.group(5).split(","):
                name = plain(name.strip())
                netlist.ports[name] = match.group(1)
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
            continue
        if head in SKIP:
            match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.+)", body, re.S)
            if match and match.group(1):
                for name in match.group(4).split(","):
                    widths[plain(name.strip())] = (int(match.group(2)), int(match.group(3)))
            continue
        if head == "assign":
            raise NetlistError(f"{path}: assign statements are not read: {body[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            raise NetlistError(f"{path}: cannot parse statement {body[:80]!r}")
        instance = Instance(plain(match.group(2)), match.group(1))
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            for pin, net in expand(pin_match.group(2), widths, pin_match.group(1)):
                instance.pins[pin] = net
        if not instance.pins:
            raise NetlistError(f"{path}: instance {instance.name} has no pins")
        netlist.instances[instance.name] = instance
    if netlist.module is None or not seen_end:
        raise NetlistError(f"{path}: no complete module")
    netlist.connect(outputs)
    return netlist


def liberty_outputs(paths, tool):
    outputs = {}
    for path in paths:
        text = read_text(path, tool)
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    if not outputs:
        fail(tool, "no cells in the Liberty files")
    return outputs


def default_liberty():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    return [
        os.path.join(platform, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"),
    ]


def with_sram_buses(outputs):
    macro = "RM_IHPSG13_1P_256x64_c2_bm_bist"
    if macro in outputs:
        outputs[macro] = {f"A_DOUT[{bit}]" for bit in range(64)} | outputs[macro]
    return outputs
