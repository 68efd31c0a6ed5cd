#!/usr/bin/env python3
import argparse
import re
import sys

# Bad cases of the ECO's net check, written from the ECO's final DEF: in the first, the first straight Metal3 wire of
# a clock net moves up by one track; in the second, a wire of a net that the ECO touched gains a segment on the track
# next to that clock wire.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--net", required=True, help="a net on the stage's list")
parser.add_argument("--moved", required=True)
parser.add_argument("--beside", required=True)
args = parser.parse_args()

lines = open(args.def_file).read().split("\n")
straight = re.compile(r"^(\s*NEW Metal3 \( )(-?\d+) (-?\d+)( \) \( )(-?\d+) (\*)( \).*)$")
clock, net, section, index, found = None, None, False, None, None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        section = True
    elif line.startswith("END NETS"):
        break
    if not section:
        continue
    if line.strip().startswith("- "):
        name = line.split()[1]
        clock = name if "+ USE CLOCK" in line else None
        if name.replace("\\", "") == args.net:
            index = number
    elif clock and found is None:
        match = straight.match(line)
        if match:
            found = (number, match)
if found is None or index is None:
    sys.exit(f"FAIL no straight Metal3 clock wire or no net {args.net} in {args.def_file}")

number, match = found
head, x1, y1, middle, x2, star, tail = match.groups()
moved = list(lines)
moved[number] = f"{head}{x1} {int(y1) + 420}{middle}{x2} {star}{tail}"
open(args.moved, "w").write("\n".join(moved))

beside = list(lines)
beside.insert(index + 2, f"      NEW Metal3 ( {x1} {int(y1) + 420} ) ( {x2} * )")
open(args.beside, "w").write("\n".join(beside))
print(f"clock wire moved: {lines[number].strip()} -> {moved[number].strip()}; "
      f"{args.net} gains Metal3 ( {x1} {int(y1) + 420} ) ( {x2} * )")
