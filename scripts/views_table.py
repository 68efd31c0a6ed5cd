import argparse
import pathlib
import sys


def read_check(path):
    lines = path.read_text().splitlines()
    words = lines[0].lstrip("# ").split()
    settings = dict(zip(words[0:4:2], words[1:4:2]))
    settings["interfaces"] = words[words.index("interfaces") + 1:]
    rows = [line.split() for line in lines[2:]]
    return settings, rows


def largest(rows, column):
    found = [(float(row[column]), row[0]) for row in rows if row[column] != "-"]
    if not found:
        return "-", "-"
    difference, port = max(found, key=lambda item: abs(item[0]))
    return f"{difference:+.4f}", port


def main():
    parser = argparse.ArgumentParser(description="Worst model-block difference per corner and interface")
    parser.add_argument("work", type=pathlib.Path)
    parser.add_argument("corners", nargs="+")
    arguments = parser.parse_args()

    lines = []
    bounds = set()
    unloaded = set()
    missing = []
    for corner in arguments.corners:
        path = arguments.work / f"view_check_{corner}.txt"
        if not path.exists():
            missing.append(corner)
            continue
        settings, rows = read_check(path)
        bounds.add(settings["bound"])
        unloaded.update(row[0] for row in rows if set(row[4:12]) == {"-"})
        for interface in settings["interfaces"]:
            members = [row for row in rows if row[1] == interface]
            setup, setup_port = largest(members, -2)
            hold, hold_port = largest(members, -1)
            lines.append(f"{interface:<12} {corner:<6} {len(members):5} {setup:>9}  {setup_port:<20} "
                         f"{hold:>9}  {hold_port}")

    header = f"interface    corner ports     setup  {'port':<20}      hold  port"
    notes = [f"# bound {' '.join(sorted(bounds))} ns, corners {' '.join(arguments.corners)}",
             f"# untimed on both sides: {' '.join(sorted(unloaded)) or 'none'}"]
    text = "\n".join(notes + [header] + lines)
    (arguments.work / "views_table.txt").write_text(text + "\n")
    print(text)
    for corner in missing:
        print(f"FAIL table: no check table for the {corner} corner")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
