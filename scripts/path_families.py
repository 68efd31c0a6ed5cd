#!/usr/bin/env python3
"""Joins the path family tables of several layouts into one table of worst setup slacks."""
import argparse
import sys

FAMILIES = ["crossbar", "host_parser", "line_parsers", "arbiter", "lookup", "sram_read", "host_egress",
            "line_egress", "host_transmit", "window_time", "registers"]


def fail(message):
    sys.exit(f"path_families.py: {message}")


def read_table(path, period):
    families = {}
    clock = None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock" and len(fields) == 3:
            clock = float(fields[2])
        elif fields[0] == "family" and len(fields) == 7:
            families[fields[1]] = (float(fields[2]), int(fields[4]), fields[5], fields[6])
        else:
            fail(f"{path} line {number} is not a clock or family line")
    if clock is None or abs(clock - period) > 1e-6:
        fail(f"{path} was timed at {clock} ns, not at {period} ns")
    missing = [name for name in FAMILIES if name not in families]
    if missing:
        fail(f"{path} lacks the families {', '.join(missing)}")
    return families


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="core period of every table, in ns")
    parser.add_argument("tables", nargs="+", help="NAME=TABLE, one per layout, in order")
    args = parser.parse_args()
    runs = []
    for entry in args.tables:
        name, _, path = entry.partition("=")
        if not path:
            fail(f"{entry} is not NAME=TABLE")
        runs.append((name, read_table(path, args.period)))
    width = max(len(name) for name, _ in runs) + 6
    rule = "=" * 14 + "  " + "  ".join("=" * width for _ in runs)
    print(rule)
    print(f"{'Family':14}  " + "  ".join(f"{name:>{width}}" for name, _ in runs))
    print(rule)
    for family in FAMILIES:
        cells = [f"{table[family][0]:.3f} ({table[family][1]})" for _, table in runs]
        print(f"{family:14}  " + "  ".join(f"{cell:>{width}}" for cell in cells))
    worst = [f"{min(value[0] for value in table.values()):.3f}" for _, table in runs]
    print(f"{'worst':14}  " + "  ".join(f"{cell:>{width}}" for cell in worst))
    print(rule)


if __name__ == "__main__":
    main()
