import argparse
import os
import re
import subprocess
import sys

from antenna_pins import pin_blocks, section

FIGURES = ("ANTENNAGATEAREA", "ANTENNADIFFAREA")


def stop(message):
    print(f"FAIL antenna: {message}")
    sys.exit(2)


def figures(body):
    found = {key: [] for key in FIGURES}
    for key, value, layer in re.findall(rf"^\s*({'|'.join(FIGURES)}) (\S+) LAYER (\S+) ;", body, re.M):
        found[key].append((value, layer))
    return found


def shown(lines):
    return ", ".join(f"{value} on {layer}" for value, layer in lines) or "none"


def main():
    parser = argparse.ArgumentParser(description="Compare the antenna figures of a block abstract with those the "
                                                 "antenna step computes from the layout.")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    layout = argparse.ArgumentParser(add_help=False)
    layout.add_argument("--def", dest="def_path")
    def_path = layout.parse_known_args(command)[0].def_path
    if not command or not def_path:
        stop("give the antenna step with its --def after --")
    for path in (arguments.abstract, def_path):
        if not os.path.isfile(path):
            stop(f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)

    # PINS ON BOTH SIDES
    text = open(arguments.abstract).read()
    blocks = pin_blocks(text)
    abstract_pins = {block.group(1) for block in blocks}
    layout_pins = set()
    for statement in section(open(def_path).read(), "PINS").split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            layout_pins.add(words[1].replace("\\", ""))
    if not abstract_pins or not layout_pins:
        stop(f"no pins read from {arguments.abstract if not abstract_pins else def_path}")
    failures = [f"FAIL pins: {name} is in the abstract and not in {def_path}"
                for name in sorted(abstract_pins - layout_pins)]
    failures += [f"FAIL pins: {name} is in {def_path} and not in the abstract"
                 for name in sorted(layout_pins - abstract_pins)]

    # RECOMPUTED ABSTRACT
    # Pins that the layout lacks are left out of the copy, since the antenna step stops on them, and the figures of
    # the other pins are still compared.
    kept = text
    for block in reversed(blocks):
        if block.group(1) not in layout_pins:
            kept = kept[:block.start()] + kept[block.end():]
    source = os.path.join(arguments.work, "abstract.lef")
    recomputed = os.path.join(arguments.work, "swf_top.lef")
    log = os.path.join(arguments.work, "antenna_pins.log")
    open(source, "w").write(kept)
    with open(log, "w") as channel:
        status = subprocess.run(command + ["--abstract", source, "--out", recomputed, "--table",
                                           os.path.join(arguments.work, "antenna_pins.txt")],
                                stdout=channel, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("".join(line for line in open(log) if line.startswith("FAIL")), end="")
        stop(f"the antenna step exited with {status}, see {log}")

    # FIGURES PIN BY PIN
    written = {block.group(1): block.group(2) for block in blocks}
    signal = 0
    carried = 0
    differing = 0
    for block in pin_blocks(open(recomputed).read()):
        name, body = block.group(1), block.group(2)
        if "USE SIGNAL" not in body:
            continue
        signal += 1
        old, new = figures(written[name]), figures(body)
        carried += any(new.values())
        wrong = [key for key in FIGURES if old[key] != new[key]]
        for key in wrong:
            label = "gate area" if key == "ANTENNAGATEAREA" else "diffusion area"
            failures.append(f"FAIL figures: {name} {label} {shown(old[key])} in the abstract, "
                            f"{shown(new[key])} from the layout")
        differing += bool(wrong)

    if not carried:
        stop(f"the antenna step gave no pin of {def_path} a gate or diffusion area")

    print("\n".join(failures + [""]), end="")
    if failures:
        print(f"FAIL antenna: {differing} of {signal} signal pins differ, "
              f"{len(abstract_pins ^ layout_pins)} pins on one side only")
        return 1
    print(f"PASS antenna: {signal} signal pins of {arguments.abstract} carry the figures of {def_path}, "
          f"{carried} of them with a gate or diffusion area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
