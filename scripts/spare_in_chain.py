import argparse
import re
import sys

NET = "spare_in_chain_q"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def instance(text, name):
    match = re.search(rf"^(\s*)(sg13g2_sdf\w+)\s+{re.escape(escaped(name))}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"flop {name} not found in the netlist")
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(3), re.S))
    return match, pins


# The spare takes the clock, reset, scan enable and scan input of the flop behind the splice, and that flop's scan
# input moves to the spare's output. D stays on its tie cell. The reset must move too, since a spare held in reset
# would read as a broken chain rather than a longer one.
def main():
    parser = argparse.ArgumentParser(description="Write copies of a netlist and its chain order with a spare flop "
                                                 "stitched into one chain.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("output_chains")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--spare", required=True)
    arguments = parser.parse_args()

    if not arguments.spare.startswith("spare_"):
        sys.exit(f"{arguments.spare} is not a spare flop")

    # CHAIN ORDER
    with open(arguments.chains) as channel:
        lines = [line.split() for line in channel if line.strip()]
    line = lines[arguments.chain]
    members = [name.replace("\\", "") for name in line[1:-1]]
    if not 1 <= arguments.position < len(members):
        sys.exit(f"chain {arguments.chain} has no position {arguments.position}")
    ahead, behind = members[arguments.position - 1], members[arguments.position]
    if "scan_lockup_" in ahead + behind:
        sys.exit("the position must lie between two flops")
    if any(name.replace("\\", "") == arguments.spare for names in lines for name in names):
        sys.exit(f"{arguments.spare} already stands in a chain")
    line.insert(arguments.position + 1, arguments.spare)

    # NETLIST
    with open(arguments.netlist) as channel:
        text = channel.read()
    if re.search(rf"\b{NET}\b", text):
        sys.exit(f"the netlist already has a net {NET}")
    target, target_pins = instance(text, behind)
    spare, spare_pins = instance(text, arguments.spare)
    if "Q" in spare_pins:
        sys.exit(f"{arguments.spare} already drives {spare_pins['Q'].strip()}")
    missing = [pin for pin in ("CLK", "RESET_B", "SCE", "SCD") if pin not in target_pins]
    if missing:
        sys.exit(f"flop {behind} has no {missing[0]} connection")

    rewired = dict(spare_pins)
    for pin in ("CLK", "RESET_B", "SCE", "SCD"):
        rewired[pin] = target_pins[pin]
    rewired["Q"] = NET
    indent = spare.group(1).split("\n")[-1]
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in rewired.items())
    spare_text = f"{spare.group(1)}{spare.group(2)} {arguments.spare} ({connections});"

    target_body = target.group(3)
    scan_input = re.search(r"\.SCD\((.*?)\)\s*(?:,|$)", target_body, re.S)
    target_text = (text[target.start():target.start(3)] + target_body[:scan_input.start(1)] + NET
                   + target_body[scan_input.end(1):] + text[target.end(3):target.end()])

    # Splice from the back so that the earlier offsets hold.
    for match, replacement in sorted([(target, target_text), (spare, spare_text)], key=lambda item: -item[0].start()):
        text = text[:match.start()] + replacement + text[match.end():]
    declaration = re.search(r"^\s*wire\s", text, re.M)
    if not declaration:
        sys.exit("the netlist declares no wire")
    text = text[:declaration.start()] + f"\n{indent}wire {NET};" + text[declaration.start():]

    with open(arguments.output, "w") as channel:
        channel.write(text)
    with open(arguments.output_chains, "w") as channel:
        channel.write("".join(" ".join(names) + "\n" for names in lines))
    print(f"chain {arguments.chain}: {arguments.spare} stitched between {ahead} and {behind}, "
          f"scan input {target_pins['SCD'].strip()}, clock {target_pins['CLK'].strip()}")


if __name__ == "__main__":
    main()
