#!/usr/bin/env python3
import argparse
import re
import sys

# PORT_STATUS shows !core_ready in bit 0 and holds every other bit at 0, so only bit 0 of the ID's read value is
# shared with another local register.
SHARED_BITS = {0}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="control slave of the frozen release")
    parser.add_argument("--new", required=True, help="patched control slave")
    parser.add_argument("--out", required=True, help="Tcl file of the bit lists")
    return parser.parse_args()


def block_id(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    values = {}
    for width, name, value in re.findall(r"localparam\s+logic\s*\[(\d+):0\]\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = (int(width) + 1, value.strip())

    def evaluate(expression):
        expression = expression.strip()
        match = re.fullmatch(r"(\d+)'h([0-9a-fA-F_]+)", expression)
        if match:
            return int(match.group(2).replace("_", ""), 16), int(match.group(1))
        match = re.fullmatch(r"\{(.+)\}", expression)
        if match:
            total, width = 0, 0
            for part in match.group(1).split(","):
                value, size = evaluate(part)
                total, width = (total << size) | value, width + size
            return total, width
        if expression in values:
            size, text_value = values[expression]
            value, _ = evaluate(text_value)
            return value, size
        sys.exit(f"FAIL cannot evaluate {expression!r} in {path}")

    if "BLOCK_ID" not in values:
        sys.exit(f"FAIL no BLOCK_ID in {path}")
    value, width = evaluate(values["BLOCK_ID"][1])
    if width != 32:
        sys.exit(f"FAIL BLOCK_ID of {path} is {width} bits wide")
    return value


def main():
    args = parse_args()
    old, new = block_id(args.old), block_id(args.new)
    changed = [bit for bit in range(32) if (old ^ new) >> bit & 1]
    if not changed:
        sys.exit("FAIL the ID does not change")
    # Bits that only the ID sets mark the select of an ID read, and bits that no local read sets mark the logic that
    # is not that select.
    set_by_id = [bit for bit in range(32) if old >> bit & 1 and new >> bit & 1 and bit not in SHARED_BITS]
    never_set = [bit for bit in range(32) if not (old | new) >> bit & 1 and bit not in SHARED_BITS]
    with open(args.out, "w") as out:
        out.write(f"set id_old 0x{old:08x}\nset id_new 0x{new:08x}\n")
        out.write("set changed_bits {" + " ".join(f"{{{bit} {new >> bit & 1}}}" for bit in changed) + "}\n")
        out.write(f"set set_by_id {{{' '.join(map(str, set_by_id))}}}\n")
        out.write(f"set never_set {{{' '.join(map(str, never_set))}}}\n")
    print(f"ID 0x{old:08x} becomes 0x{new:08x}: bits "
          + ", ".join(f"{bit} to {new >> bit & 1}" for bit in changed) + " change")


if __name__ == "__main__":
    main()
