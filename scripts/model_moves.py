#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

GRADES = ("150mhz", "133mhz")
CORNERS = ("slow", "typ", "fast")
TOKEN = re.compile(r'\s*(?:(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
PIN_LOADS = ("capacitance", "rise_capacitance", "fall_capacitance", "max_transition", "max_capacitance")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        if match.group(1):
            continue
        word = match.group(2) or match.group(3) or match.group(4)
        if word is not None:
            yield word


def parse(path):
    stream = list(tokens(path.read_text()))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        following = stream[index + 1]
        if following == ":":
            end = stream.index(";", index)
            stack[-1].attributes[word] = " ".join(stream[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = stream.index(")", index)
            arguments = [item.strip('"') for item in stream[index + 2:end] if item != ","]
            if stream[end + 1] == "{":
                group = Group(word, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 2
            elif stream[end + 1] == ";":
                stack[-1].attributes.setdefault(word, arguments)
                index = end + 2
            else:
                raise ValueError(f"{path}: unexpected {stream[end + 1]!r} after {word}(...)")
        else:
            raise ValueError(f"{path}: unexpected {following!r} after {word!r}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text_list):
    return [[float(item) for item in row.split(",")] for row in text_list]


def model(path):
    library = parse(path).children[0]
    templates = {group.arguments[0]: group for group in library.children if group.kind == "lu_table_template"}
    cells = [group for group in library.children if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")

    members = []
    for group in cells[0].children:
        if group.kind == "pin":
            members.append(group)
        elif group.kind == "bus":
            if any(child.kind == "timing" for child in group.children):
                raise ValueError(f"{path}: bus {group.arguments[0]} holds timing of its own")
            members.extend(child for child in group.children if child.kind == "pin")

    pins, arcs = {}, {}
    for pin in members:
        name = pin.arguments[0]
        pins[name] = {key: pin.attributes.get(key) for key in ("direction",) + PIN_LOADS}
        for timing in (group for group in pin.children if group.kind == "timing"):
            attributes = timing.attributes
            key = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""), "early" if "sdf_cond" in attributes else "late")
            if key in arcs:
                raise ValueError(f"{path}: arc {key} written twice")
            tables = {}
            for table in timing.children:
                if table.kind not in TABLES:
                    raise ValueError(f"{path}: table {table.kind} of {key} not known")
                template = templates.get(table.arguments[0]) if table.arguments else None
                axes = []
                for axis in ("index_1", "index_2"):
                    points = table.attributes.get(axis) or (template.attributes.get(axis) if template else None)
                    if points:
                        axes.append(tuple(float(item) for item in points[0].split(",")))
                tables[table.kind] = (tuple(axes), numbers(table.attributes["values"]))
            arcs[key] = tables
    return pins, arcs


def describe(key):
    pin, related, kind, sense, timing = key
    return f"{pin} from {related} {kind}{' ' + sense if sense else ''} ({timing})"


def compare(before_path, after_path, lines):
    before_pins, before_arcs = model(before_path)
    after_pins, after_arcs = model(after_path)
    structure = []
    for name in sorted(set(before_pins) ^ set(after_pins)):
        structure.append(f"pin {name} only in {'before' if name in before_pins else 'after'}")
    for key in sorted(set(before_arcs) ^ set(after_arcs)):
        structure.append(f"arc {describe(key)} only in {'before' if key in before_arcs else 'after'}")
    for name in sorted(set(before_pins) & set(after_pins)):
        if before_pins[name]["direction"] != after_pins[name]["direction"]:
            structure.append(f"pin {name} direction {before_pins[name]['direction']} -> "
                             f"{after_pins[name]['direction']}")

    loads = []
    for name in sorted(set(before_pins) & set(after_pins)):
        for attribute in PIN_LOADS:
            old, new = before_pins[name][attribute], after_pins[name][attribute]
            if old != new:
                loads.append(f"{name} {attribute} {old} -> {new}")

    moves = []
    tables = values = 0
    for key in sorted(set(before_arcs) & set(after_arcs)):
        old_tables, new_tables = before_arcs[key], after_arcs[key]
        if set(old_tables) != set(new_tables):
            structure.append(f"arc {describe(key)} tables {sorted(old_tables)} -> {sorted(new_tables)}")
            continue
        for table in sorted(old_tables):
            old_axes, old_values = old_tables[table]
            new_axes, new_values = new_tables[table]
            tables += 1
            if old_axes != new_axes:
                moves.append((key, table, None, None, "index points differ"))
                continue
            if [len(row) for row in old_values] != [len(row) for row in new_values]:
                raise ValueError(f"{describe(key)} {table}: tables of other sizes on the same index points")
            largest, where, count = 0.0, None, 0
            for row, (old_row, new_row) in enumerate(zip(old_values, new_values)):
                for column, (old, new) in enumerate(zip(old_row, new_row)):
                    values += 1
                    if old != new:
                        count += 1
                        if abs(new - old) > abs(largest):
                            largest, where = new - old, (row, column)
            if count:
                first = new_values[0][0] - old_values[0][0]
                moves.append((key, table, largest, where,
                              f"{count} of {len(old_values) * len(old_values[0])} values move, "
                              f"{first * 1000:+.2f} ps at the first point"))

    lines.append(f"{before_path} -> {after_path}")
    lines.append(f"  pins {len(before_pins)} -> {len(after_pins)}, arcs {len(before_arcs)} -> {len(after_arcs)}, "
                 f"tables {tables}, values {values}")
    lines.extend(f"  STRUCTURE {item}" for item in structure)
    lines.extend(f"  load {item}" for item in loads)
    if not loads:
        lines.append("  pin loads and limits equal")
    lines.append(f"  arcs that move: {len({move[0] for move in moves})}, tables: {len(moves)}")
    for key, table, largest, where, count in moves:
        if largest is None:
            lines.append(f"  {describe(key)} {table}: {count}")
        else:
            lines.append(f"  {describe(key)} {table}: {count}, largest {largest * 1000:+.2f} ps at point {where}")
    return structure, moves


def main():
    parser = argparse.ArgumentParser(description="Timing values that move between two hand-offs' models")
    parser.add_argument("before", type=pathlib.Path, help="hand-off folder of the older release")
    parser.add_argument("after", type=pathlib.Path, help="hand-off folder of the newer release")
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()

    lines, failures = [], []
    largest = {}
    for grade in GRADES:
        for corner in CORNERS:
            name = f"{grade}/swf_top_{corner}.lib"
            before, after = arguments.before / name, arguments.after / name
            if not before.exists() or not after.exists():
                failures.append(f"FAIL {name}: missing in {'before' if not before.exists() else 'after'}")
                continue
            try:
                structure, moves = compare(before, after, lines)
            except (ValueError, KeyError, IndexError) as error:
                failures.append(f"FAIL {name}: {error}")
                continue
            failures.extend(f"FAIL {name}: {item}" for item in structure)
            for key, table, move, _, _ in moves:
                if move is None:
                    failures.append(f"FAIL {name}: {describe(key)} {table} on other index points")
                    continue
                pin, related, kind, _, _ = key
                group = "transition" if table.endswith("transition") else "delay or constraint"
                slot = (pin, related, kind, group)
                if slot not in largest or abs(move) > abs(largest[slot][0]):
                    largest[slot] = (move, f"{grade} {corner} {table}")

    # LARGEST MOVE PER PORT AND ARC KIND
    lines.append("")
    lines.append(f"{'pin':<20} {'from':<12} {'kind':<16} {'table group':<20} {'ps':>8}  where")
    for (pin, related, kind, group), (move, where) in sorted(largest.items(), key=lambda item: -abs(item[1][0])):
        lines.append(f"{pin:<20} {related:<12} {kind:<16} {group:<20} {move * 1000:+8.2f}  {where}")

    lines.extend(failures)
    text = "\n".join(lines) + "\n"
    if arguments.report:
        arguments.report.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
