#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="the DEF before the ECO")
parser.add_argument("--final", required=True, help="the DEF after the ECO")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, rest in re.findall(r"- (\S+) (\S+)(.*?);", section, flags=re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if place and not master.startswith("sg13g2_fill"):
            cells[name] = (master, int(place.group(1)), int(place.group(2)))
    return units, die, cells


units, die, start = components(arguments.start)
_, _, final = components(arguments.final)
added = [final[name] for name in final if name not in start]
removed = [start[name] for name in start if name not in final]

# CANVAS
scale = arguments.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
pixels = [[(16, 16, 16)] * arguments.width for _ in range(height)]


def box(x0, y0, x1, y1, colour):
    for y in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
        row = pixels[y]
        for x in range(max(0, int((x0 - die[0]) * scale)), min(arguments.width, int((x1 - die[0]) * scale) + 1)):
            row[x] = colour


# The macros are drawn from their outline in the DEF's placement and the size of the kit's view.
for master, x, y in final.values():
    if master.startswith("RM_IHPSG13"):
        box(x, y, x + int(784.5 * units), y + int(118.8 * units), (90, 90, 90))
for master, x, y in start.values():
    if not master.startswith("RM_IHPSG13"):
        box(x, y, x, y, (48, 48, 48))
marker = int(3 / scale)
for master, x, y in removed:
    box(x - marker, y - marker, x + marker, y + marker, (60, 140, 255))
for master, x, y in added:
    box(x - marker, y - marker, x + marker, y + marker, (255, 70, 40))

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", arguments.width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{len(added)} cells added (red) and {len(removed)} removed (blue), drawn in {arguments.out}")
