#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--sources", required=True, help="the folder that holds the patched copy of rtl/ and tb/")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def moved(value):
    if isinstance(value, str) and value.split("/")[0] in ("rtl", "tb"):
        return f"{arguments.sources}/{value}"
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    return value


design = moved(json.load(open(arguments.design)))
with open(arguments.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
