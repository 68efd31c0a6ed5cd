import argparse
import pathlib
import re
import sys
import textwrap

from views_table import largest, read_check

LABELS = {
    "rx0": "receive line port 0", "rx1": "receive line port 1", "rx2": "receive line port 2",
    "tx0": "transmit line port 0", "tx1": "transmit line port 1", "tx2": "transmit line port 2",
    "host_in": "host in", "host_out": "host out", "cfg": "control port (``cfg_``)",
    "cycle_start": "``cycle_start``", "rst": "resets", "scan": "scan (``scan_in``, ``scan_out``)",
}
BOUNDED = {"cycle_start", "rst", "scan"}


def read_table(path):
    bound, corners, untimed, rows = None, [], [], []
    for line in path.read_text().splitlines():
        if line.startswith("# bound "):
            bound, corners = re.match(r"# bound (\S+) ns, corners (.*)", line).groups()
        elif line.startswith("# untimed on both sides: "):
            untimed = [port for port in line.split(": ", 1)[1].split() if port != "none"]
        elif not line.startswith("interface "):
            interface, corner, ports, setup, setup_port, hold, hold_port = line.split()
            rows.append(dict(interface=interface, corner=corner, ports=int(ports), setup=setup,
                             setup_port=setup_port, hold=hold, hold_port=hold_port))
    return float(bound), corners.split(), untimed, rows


def picoseconds(value):
    return "-" if value == "-" else f"{float(value) * 1000:+.1f}"


def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def worst(rows, key):
    timed = [row for row in rows if row[key] != "-"]
    row = max(timed, key=lambda row: abs(float(row[key])))
    return row[key], row[f"{key}_port"]


def wrong_corner(work, layout_time):
    """Figures of the bad case that hands the fast model to the slow check, if it ran on this layout."""
    bad = work.parent / "bad" / work.name / "corner"
    table = bad / "view_check_slow.txt"
    log = bad / "views_model_slow.log"
    if not table.exists() or not log.exists() or table.stat().st_mtime < layout_time:
        return None
    settings, rows = read_check(table)
    per_port = []
    for row in rows:
        values = [float(value) for value in row[-2:] if value != "-"]
        if values:
            per_port.append((max(abs(value) for value in values), row[0]))
    failures = [line for line in log.read_text().splitlines() if re.match("FAIL timing: .* over the bound", line)]
    checks = sum(value != "-" for row in rows for value in row[5:12:2])
    interfaces = []
    for interface in settings["interfaces"]:
        members = [row for row in rows if row[1] == interface]
        found = [largest(members, column) for column in (-2, -1)]
        interfaces.append((interface, *max((item for item in found if item[0] != "-"),
                                           key=lambda item: abs(float(item[0])))))
    return dict(smallest=min(per_port), failures=failures, checks=checks, interfaces=interfaces)


def wrap(paragraph):
    indent = "  " if paragraph.startswith("- ") else ""
    return textwrap.fill(paragraph, 115, subsequent_indent=indent, break_long_words=False, break_on_hyphens=False)


def main():
    parser = argparse.ArgumentParser(description="Write the run record of the view comparison")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    work = arguments.work
    table = work / "views_table.txt"
    bound, corners, untimed, rows = read_table(table)
    stamp = work.parent / "final.md5"
    sums = dict(reversed(line.split()) for line in stamp.read_text().splitlines())
    odb = next(value for key, value in sums.items() if key.endswith("13_final.odb"))
    layout_time = stamp.stat().st_mtime
    interfaces = list(dict.fromkeys(row["interface"] for row in rows))
    by_key = {(row["interface"], row["corner"]): row for row in rows}
    ports = sum(by_key[(interface, corners[0])]["ports"] for interface in interfaces)
    bounded = [row for row in rows if row["interface"] in BOUNDED]
    budgeted = [row for row in rows if row["interface"] not in BOUNDED]
    overall = max(abs(float(row[key])) for row in rows for key in ("setup", "hold") if row[key] != "-")
    bounded_worst = max(abs(float(row["setup"])) for row in bounded if row["setup"] != "-")
    budgeted_worst = max(abs(float(row[key])) for row in budgeted for key in ("setup", "hold") if row[key] != "-")
    bad = wrong_corner(work, layout_time)
    command = f"make views-record RUN={arguments.run} BUILD={arguments.build}"

    text = [
        "Timing views at three corners",
        "=============================",
        "",
        f"The timing models of layout {arguments.run} (``swf_top_slow.lib``, ``swf_top_typ.lib`` and "
        f"``swf_top_fast.lib``) were compared with the block's own netlist at each model's corner. The views were "
        f"handed off from ``{arguments.build}``, whose ``13_final.odb`` has the md5 sum ``{odb}``. This record is "
        f"written by ``scripts/views_record.py`` with ``{command}``, from the table that ``make handoff`` left in "
        f"``{table}``.",
        "",
        "Comparison",
        "----------",
        "",
        "Each model is placed with the abstract in a small top that holds the block alone. The block side is the "
        "netlist with the same corner's Liberty files and SPEF. Every corner and side is timed in a session of its "
        "own, as ``flow/handoff.tcl`` writes the models. Both sides read one copy of ``swf_func.sdc`` with these "
        "changes:",
        "",
        "- ``-reference_pin`` is removed, so the port delays count from the clock pins, because the model has no "
        "register to refer to.",
        "- ``-ignore_clock_latency`` is removed from the ``set_max_delay`` bounds. The model's arcs hold the block's "
        "clock insertion, so only then do both sides time the same quantity at ``scan_in``, ``scan_out``, the "
        "resets and ``cycle_start``.",
        "- ``set_driving_cell`` and ``current_design`` are removed, as they were for the model.",
        "",
        "At every port we take the worst setup and hold slack of the paths that start at the input or end at the "
        "output, for a rising and a falling edge apart. The difference is the model's slack less the block's, so a "
        "positive one is where the model is optimistic. A port with an input or output delay in the SDC is "
        "budgeted, and the check fails if a budgeted port is not compared at every corner, if a check is timed on "
        "one side only, or if a difference is larger than the bound. The ports are grouped into interfaces by "
        "their names.",
        "",
        "Bound",
        "-----",
        "",
        "The slow-corner check that came before had no bound. It failed only on a pin missing from a view or a "
        "port timed on one side, and printed the largest difference of each group for the reader to judge. We set "
        f"the bound to {bound * 1000:.0f} ps on every port, check and edge. On route_4 and route_12 the slow model "
        f"differed from the block by at most 3 ps at the budgeted ports, and here no difference at any corner is "
        f"larger than {overall * 1000:.1f} ps. We have not traced what remains.",
    ]
    if bad:
        size, port = bad["smallest"]
        text += [
            "",
            f"A model of the wrong corner moves every port by far more on its worst edge, at least "
            f"{size * 1000:.0f} ps (``{port}``, see Bad cases), so the bound lies well between the two.",
        ]

    text += [
        "",
        "Results",
        "-------",
        "",
        f"The largest difference in ps of each interface at each corner, over {ports} budgeted ports:",
        "",
    ]
    header = ["Interface", "Ports"] + [f"{corner} {check}" for corner in corners for check in ("setup", "hold")]
    body = []
    for interface in interfaces:
        cells = [LABELS.get(interface, interface), str(by_key[(interface, corners[0])]["ports"])]
        for corner in corners:
            row = by_key[(interface, corner)]
            cells += [picoseconds(row["setup"]), picoseconds(row["hold"])]
        body.append(cells)
    text += [grid(header, body), "",
             "A dash stands where no path is timed, as for hold at the inputs and outputs under "
             "``set_false_path -hold``. The largest of each corner, in ps:", ""]
    body = []
    for corner in corners:
        corner_rows = [row for row in rows if row["corner"] == corner]
        setup, setup_port = worst(corner_rows, "setup")
        hold, hold_port = worst(corner_rows, "hold")
        body.append([corner, picoseconds(setup), f"``{setup_port}``", picoseconds(hold), f"``{hold_port}``"])
    text += [grid(["Corner", "Setup", "Port", "Hold", "Port"], body), ""]
    if untimed:
        text += [
            f"The block's nets of {len(untimed)} budgeted inputs have no load, so neither side times them "
            f"({', '.join(f'``{port}``' for port in untimed)}). The check lets them pass only because it finds "
            "no load.",
            "",
        ]

    text += ["Bad cases", "---------", ""]
    if bad:
        lines = "\n".join(f"    {line}" for line in bad["failures"][:3])
        low = min(bad["interfaces"], key=lambda item: abs(float(item[1])))
        text += [
            "``make handoff-fails`` gives the check two faulty sets of views. With ``tx0_valid`` taken off the "
            "abstract it stops with ``FAIL pins: tx0_valid is not in both the abstract and the model``. With the "
            "fast model copied in as ``swf_top_slow.lib`` under the slow library's name, so that only the timing "
            f"can tell, {len(bad['failures']):,} of the {bad['checks']:,} timed checks (port, edge, setup or hold) are "
            f"over the bound. The interface that moves least is {LABELS.get(low[0], low[0])}, by "
            f"{picoseconds(low[1])} ps at ``{low[2]}``. The first lines of the log::",
            "",
            lines,
            "",
        ]
    else:
        text += ["``make handoff-fails`` has not run on this layout since its hand-off, so no bad case is "
                 "recorded.", ""]

    text += [
        "Before and after",
        "----------------",
        "",
        grid(["Item", "Before (route_12, runs/handoff.rst)", f"After ({arguments.run})"], [
            ["Corners at every port", "slow", ", ".join(corners)],
            ["Typical and fast models", "two ports, on route_4", "every budgeted port"],
            ["Edges", "worst of rise and fall", "rise and fall apart"],
            ["Bound", "none", f"{bound * 1000:.0f} ps"],
            ["Bounded ports", "+2.084 and -2.232 ns", f"at most {bounded_worst * 1000:.1f} ps"],
            ["Other budgeted ports", "at most 3 ps", f"at most {budgeted_worst * 1000:.1f} ps"],
        ]),
        "",
        "The bounded ports are ``scan_in``, ``scan_out``, the resets and ``cycle_start``. Before, they differed by "
        "about the clock insertion, because the block side ignored it and the model holds it.",
        "",
        "Not checked",
        "-----------",
        "",
        "- The shift mode has no model, so nothing of it is compared.",
        "- Both sides are timed at the block's own boundary of the SDC (an ideal input edge and 20 fF on each "
        "output). The models' other slews and loads are not exercised.",
        "- With ``-ignore_clock_latency`` removed, the check confirms the models' arcs at the bounded ports, not "
        "the bound of the SDC that the chip must keep there (``doc/integration.rst``).",
        "- Both sides take the SDC's derate of 0.95 and 1.05, so a model read without it is not covered.",
    ]
    blocks = "\n".join(text).split("\n\n")
    for index, block in enumerate(blocks):
        lines = block.split("\n")
        if all(line.startswith("- ") for line in lines) or (len(lines) == 1 and not block.startswith(" ")):
            blocks[index] = "\n".join(wrap(line) for line in lines)
    arguments.out.write_text("\n\n".join(blocks) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
