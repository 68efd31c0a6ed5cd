import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def scan_input(text, name):
    match = re.search(rf"^\s*sg13g2_sdf\w+\s+{re.escape(escaped(name))}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"flop {name} not found in the netlist")
    pin = re.search(r"\.SCD\((.*?)\)\s*[,)]", match.group(1) + ")", re.S)
    if not pin:
        sys.exit(f"flop {name} has no SCD connection")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)


# The scan input of one flop is moved to the net that feeds the flop ahead of it, which drops that flop from
# the chain and leaves every net driven.
def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan chain shortened by a flop.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as channel:
        lines = [line.split() for line in channel if line.strip()]
    members = [name.replace("\\", "") for name in lines[arguments.chain][1:-1]]
    if not 1 <= arguments.position < len(members):
        sys.exit(f"chain {arguments.chain} has no position {arguments.position}")
    skipped, target = members[arguments.position - 1], members[arguments.position]
    if "scan_lockup_" in skipped + target:
        sys.exit("the position must lie between two flops")

    with open(arguments.netlist) as channel:
        text = channel.read()
    net = scan_input(text, skipped)[2]
    start, end, old = scan_input(text, target)
    text = text[:start] + net + text[end:]
    with open(arguments.output, "w") as channel:
        channel.write(text)
    print(f"chain {arguments.chain}: SCD of {target} moved from {old.strip()} to {net.strip()}, so {skipped} is skipped")


if __name__ == "__main__":
    main()
