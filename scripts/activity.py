import json
import os
import re

from netlist import fail, read_text

ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(run, tool):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    for number, line in enumerate(read_text(path, tool).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ENTRY.match(line)
        if not match:
            fail(tool, f"{path}:{number}: cannot parse {line[:80]!r}")
        name = match.group(1).replace("\\", "")
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(tool, f"{path}:{number}: bad numbers in {line[:80]!r}")
    if not activity:
        fail(tool, f"{path}: no activity entries")
    return activity


def read_report(run, tool):
    path = os.path.join(run, "report.json")
    try:
        report = json.loads(read_text(path, tool))
        figures = report["checks"]["power"]["figures"]
        return {name: entry["value"] for name, entry in figures.items()}
    except (ValueError, KeyError, TypeError) as error:
        fail(tool, f"{path}: no power figures ({error})")


def read_clocks(run, tool):
    path = os.path.join(run, "activity", "run.log")
    clocks = {}
    for line in read_text(path, tool).splitlines():
        match = re.match(r"SIGNOFF clock (\S+) (\S+) (\d+)$", line.strip())
        if match:
            clocks[match.group(1)] = (float(match.group(2)), int(match.group(3)))
    if not clocks:
        fail(tool, f"{path}: no clock lines")
    return clocks
