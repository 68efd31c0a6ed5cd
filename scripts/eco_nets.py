#!/usr/bin/env python3
import argparse
import re
import sys

SEGMENT = re.compile(r"(?:\+ ROUTED|NEW|\+ FIXED|\+ COVER)\s+(\w+)(?:\s+TAPER|\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                     r"(?:[ \t]+\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\))?[ \t]*(\w+)?")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the start")
    parser.add_argument("--after", help="DEF after the ECO")
    parser.add_argument("--touched", help="the nets that the stage touched, one a line")
    parser.add_argument("--lef", help="technology LEF, for the layers' pitches")
    parser.add_argument("--report")
    parser.add_argument("--over", nargs="+", metavar="X1,Y1,X2,Y2",
                        help="list the nets of the start whose Metal1 to Metal3 wires cross these boxes, and stop")
    return parser.parse_args()


def pitches(lef):
    found, layer = {}, None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["PITCH"] and layer:
                found[layer] = float(words[1])
            elif words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
    return found


def nets(path):
    """Every net of the NETS section: its text, whether it is a clock net, and its pins."""
    found, section, name = {}, False, None
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                found[name] = [text]
            elif name is not None:
                found[name].append(text)
    if not section:
        sys.exit(f"FAIL {path} has no NETS section")
    return {name: "\n".join(lines) for name, lines in found.items()}


def wires(text):
    """Wire segments of one net as (layer, x1, y1, x2, y2) in DEF units; vias and patches are left out."""
    segments = []
    for match in SEGMENT.finditer(text):
        layer, x1, y1, x2, y2, via = match.groups()
        if x2 is None:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        segments.append((layer, int(x1), int(y1), int(x2), int(y2)))
    return segments


def length(segments):
    total = {}
    for layer, x1, y1, x2, y2 in segments:
        total[layer] = total.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
    return total


def neighbours(segment, others, pitch):
    """Segments of others on the same layer that run beside this one within one track pitch."""
    layer, x1, y1, x2, y2 = segment
    found = []
    for other in others:
        if other[0] != layer:
            continue
        _, u1, v1, u2, v2 = other
        if y1 == y2 and v1 == v2 and x1 != x2 and u1 != u2:
            overlap = min(max(x1, x2), max(u1, u2)) - max(min(x1, x2), min(u1, u2))
            if overlap > 0 and abs(y1 - v1) <= pitch:
                found.append(other)
        elif x1 == x2 and u1 == u2 and y1 != y2 and v1 != v2:
            overlap = min(max(y1, y2), max(v1, v2)) - max(min(y1, y2), min(v1, v2))
            if overlap > 0 and abs(x1 - u1) <= pitch:
                found.append(other)
    return found


def reason(name, before, after, touched):
    """Why the router moved a net that the change did not touch: the nearest new wire of a touched net to the net's
    old wires that it gave up."""
    gone = set(wires(before.get(name, ""))) - set(wires(after.get(name, "")))
    best = None
    for other in touched:
        new = set(wires(after.get(other, ""))) - set(wires(before.get(other, "")))
        for layer, x1, y1, x2, y2 in new:
            for old_layer, u1, v1, u2, v2 in gone:
                if old_layer != layer:
                    continue
                dx = max(0, max(min(x1, x2), min(u1, u2)) - min(max(x1, x2), max(u1, u2)))
                dy = max(0, max(min(y1, y2), min(v1, v2)) - min(max(y1, y2), max(v1, v2)))
                if best is None or dx + dy < best[0]:
                    best = (dx + dy, other, layer, (u1, v1, u2, v2))
    if best is None:
        return "moved by the router, no new wire of a listed net on a layer that it left"
    distance, other, layer, segment = best
    return (f"moved by the router, its {layer} wire {segment} lay {distance / 1000:.2f} um from a new wire of "
            f"{other}")


def over(before, boxes):
    """Nets with a Metal1 to Metal3 wire inside one of the boxes (DEF units), clock nets marked."""
    found = []
    for name, text in before.items():
        for layer, x1, y1, x2, y2 in wires(text):
            if layer not in ("Metal1", "Metal2", "Metal3"):
                continue
            if any(min(x1, x2) <= bx2 and max(x1, x2) >= bx1 and min(y1, y2) <= by2 and max(y1, y2) >= by1
                   for bx1, by1, bx2, by2 in boxes):
                found.append(name + (" CLOCK" if "+ USE CLOCK" in text else ""))
                break
    return sorted(found)


def main():
    args = parse_args()
    if args.over:
        boxes = [tuple(int(value) for value in box.split(",")) for box in args.over]
        print("\n".join(over(nets(args.before), boxes)))
        return
    if not (args.after and args.touched and args.lef and args.report):
        sys.exit("FAIL --after, --touched, --lef and --report are needed to compare")
    before, after = nets(args.before), nets(args.after)
    with open(args.touched) as file:
        touched = {line.strip() for line in file if line.strip()}
    if not touched:
        sys.exit("FAIL the stage's list of touched nets is empty")
    units = 1000
    pitch = {layer: round(value * units) for layer, value in pitches(args.lef).items()}
    clock = {name for name, text in after.items() if "+ USE CLOCK" in text}

    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    failures = []
    lines = [f"nets: {len(before)} before, {len(after)} after, {len(clock)} clock nets, "
             f"{len(changed)} changed, {len(touched)} on the stage's list"]
    for name in changed:
        state = "new" if name not in before else "removed" if name not in after else "rerouted"
        note = "" if name in touched else f", not on the list: {reason(name, before, after, touched)}"
        lines.append(f"  {name}: {state}{note}{', CLOCK NET' if name in clock else ''}")
        if name in clock or name in {n for n, t in before.items() if '+ USE CLOCK' in t}:
            failures.append(f"clock net {name} changed")
    for name in sorted(touched - set(changed)):
        lines.append(f"  {name}: on the list, unchanged")

    # WIRE ADDED PER LAYER
    added = {}
    for name in changed:
        for layer, value in length(wires(after.get(name, ""))).items():
            added[layer] = added.get(layer, 0) + value
        for layer, value in length(wires(before.get(name, ""))).items():
            added[layer] = added.get(layer, 0) - value
    lines.append("wire of the changed nets, after less before, um: "
                 + ", ".join(f"{layer} {value / units:+.1f}" for layer, value in sorted(added.items())))

    # CLOCK NEIGHBOURS
    # A wire of a changed net may not run on a track next to a clock wire of the same layer.
    clock_wires = [segment for name in clock for segment in wires(after[name])]
    beside = 0
    for name in changed:
        old = set(wires(before.get(name, "")))
        for segment in wires(after.get(name, "")):
            if segment in old:
                continue
            layer = segment[0]
            if layer not in pitch:
                failures.append(f"no pitch for layer {layer}")
                continue
            for other in neighbours(segment, clock_wires, pitch[layer]):
                beside += 1
                failures.append(f"{name} runs beside a clock wire on {layer}: {segment[1:]} and {other[1:]}")
    lines.append(f"new wire segments beside a clock wire: {beside}")

    shown = failures[:20] + ([f"and {len(failures) - 20} more"] if len(failures) > 20 else [])
    lines.append(("FAIL " + "; ".join(shown)) if failures else
                 "PASS no clock net changed, every other net is named, and no new wire runs beside a clock wire")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
