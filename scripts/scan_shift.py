import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 8
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)
CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# CHAIN ORDER
# A line holds the scan input, the flops and lockup latches in shift order, and the scan output.
def read_chains(path):
    chains = []
    with open(path) as channel:
        for line in channel:
            names = [name.replace("\\", "") for name in line.split()]
            if not names:
                continue
            k = len(chains)
            if names[0] != f"scan_in[{k}]" or names[-1] != f"scan_out[{k}]":
                fail(f"{path}: line {k + 1} does not run from scan_in[{k}] to scan_out[{k}]")
            members = names[1:-1]
            lockups = [name for name in members if name.startswith("scan_lockup_")]
            flops = [name for name in members if not name.startswith("scan_lockup_")]
            chains.append({"flops": flops, "lockups": lockups})
    if len(chains) != CHAINS:
        fail(f"{path}: {len(chains)} chains, expected {CHAINS}")
    return chains


# NETLIST
# Verilator keeps nets and instances in one name space, and the stitching gives each lockup latch the name of
# its output net. The copy that is simulated renames those instances, and the connections stay as they are.
def prepare_netlist(source, target, chains):
    with open(source) as channel:
        text = channel.read()
    instances = {plain(name): master for master, name in INSTANCE.findall(text)}
    wires = {plain(name) for name in WIRE.findall(text)}

    flops = {name for name, master in instances.items() if master.startswith("sg13g2_sdf")}
    listed = [name for chain in chains for name in chain["flops"]]
    missing = [name for name in listed if name not in flops]
    if missing:
        fail(f"{len(missing)} flops of the chain order are not scan flops of the netlist, first {missing[0]}")
    if len(set(listed)) != len(listed):
        fail("a flop stands twice in the chain order")
    # The spare flops wait, tied, for a metal-only fix and stay off the chains.
    spares = {name for name in flops if name.startswith("spare_")}
    if spares & set(listed):
        fail(f"the spare flop {sorted(spares & set(listed))[0]} stands in a chain")
    # A spare flop wired in place of a flop that the chain order still lists shifts under that flop's name and
    # keeps the chain length, so the scan inputs that its outputs reach through buffers and inverters fail it too.
    cells = {plain(name): (master, {pin: net.strip() for pin, net in PIN.findall(body)})
             for master, name, body in CELL.findall(text)}
    scan_inputs = {}
    repeaters = {}
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_sdf") and name not in spares and "SCD" in pins:
            scan_inputs.setdefault(pins["SCD"], name)
        elif name.startswith("scan_lockup_") and "D" in pins:
            scan_inputs.setdefault(pins["D"], name)
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and "A" in pins:
            repeaters.setdefault(pins["A"], []).extend(net for pin, net in pins.items() if pin in ("X", "Y"))
    for spare in sorted(spares):
        nets = [net for pin, net in cells[spare][1].items() if pin in ("Q", "Q_N")]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_inputs:
                fail(f"the spare flop {spare} drives the scan input of {scan_inputs[net]}")
            if net.startswith("scan_out["):
                fail(f"the spare flop {spare} drives {net}")
            nets.extend(repeaters.get(net, []))
    unchained = flops - set(listed) - spares
    if unchained:
        fail(f"{len(unchained)} scan flops of the netlist are in no chain, first {sorted(unchained)[0]}")

    clashes = sorted(name for name in instances if name in wires)
    for name in clashes:
        if not re.fullmatch(r"\w+", name):
            fail(f"instance {name} has the name of a net and cannot be renamed")
        text, count = re.subn(rf"^(\s*{instances[name]}\s+){name}(\s*\()", rf"\g<1>{name}_cell\2", text, flags=re.M)
        if count != 1:
            fail(f"instance {name} not found for renaming")
    with open(target, "w") as channel:
        channel.write(text)
    return len(flops), clashes


# PATTERNS
# Each chain gets a lone 1 in a field of zeros, which fixes the delay to the cycle, followed by 0011 repeated,
# which shows every transition. The pattern is the chain plus the margin long.
def pattern(length, margin):
    bits = [1] + [0] * (margin - 1)
    bits += [(index // 2) % 2 for index in range(length)]
    return bits


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist in shift mode.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.chains, arguments.bench] + arguments.models:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if arguments.margin < 8:
        fail("the margin must be 8 cycles or more")
    os.makedirs(arguments.work, exist_ok=True)

    chains = read_chains(arguments.chains)
    netlist = os.path.join(arguments.work, "netlist.v")
    flop_count, clashes = prepare_netlist(arguments.netlist, netlist, chains)
    print(f"{flop_count} scan flops in {CHAINS} chains, {len(clashes)} instances renamed apart from their nets")

    lengths = [len(chain["flops"]) for chain in chains]
    patterns = [pattern(length, arguments.margin) for length in lengths]
    cycles = max(length + len(bits) for length, bits in zip(lengths, patterns)) + arguments.margin
    stimulus = os.path.join(arguments.work, "stimulus.hex")
    with open(stimulus, "w") as channel:
        for cycle in range(cycles):
            byte = sum(bits[cycle] << k for k, bits in enumerate(patterns) if cycle < len(bits))
            channel.write(f"{byte:02x}\n")

    # BUILD
    objects = os.path.join(arguments.work, "obj")
    build_log = os.path.join(arguments.work, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL",
               "--top-module", "scan_shift_tb", "-Mdir", objects, "-o", "scan_shift_tb",
               arguments.bench, *arguments.models, netlist]
    start = time.monotonic()
    with open(build_log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except FileNotFoundError:
            fail("verilator is not on the path")
        except subprocess.TimeoutExpired:
            fail(f"the build took over {arguments.timeout} s, see {build_log}")
    if status != 0:
        fail(f"the build exited with {status}, see {build_log}")
    built = time.monotonic() - start

    # SHIFT
    # Every flop and latch starts from its own random value.
    capture = os.path.join(arguments.work, "capture.hex")
    run_log = os.path.join(arguments.work, "run.log")
    if os.path.exists(capture):
        os.remove(capture)
    command = [os.path.join(objects, "scan_shift_tb"), "+verilator+rand+reset+2",
               f"+verilator+seed+{arguments.seed}", f"+stimulus={stimulus}", f"+capture={capture}",
               f"+cycles={cycles}"]
    start = time.monotonic()
    with open(run_log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulation took over {arguments.timeout} s, see {run_log}")
    if status != 0:
        fail(f"the simulation exited with {status}, see {run_log}")
    ran = time.monotonic() - start

    with open(capture) as channel:
        lines = channel.read().split()
    if len(lines) != cycles:
        fail(f"the capture has {len(lines)} cycles, expected {cycles}")
    try:
        captured = [int(line, 16) for line in lines]
    except ValueError:
        fail("the capture holds a value that is not a hex byte")
    print(f"built in {built:.1f} s, shifted {cycles} cycles in {ran:.1f} s")

    # COMPARE
    # A chain passes when scan_out gives back its whole pattern exactly its length later. Otherwise the delay
    # that reproduces the pattern, if any, is reported as the chain's length in the netlist.
    print(f"{'':4} {'chain':>5} {'flops':>6} {'lockups':>7}  result")
    failed = 0
    for k, (chain, bits) in enumerate(zip(chains, patterns)):
        length = len(chain["flops"])
        observed = [(value >> k) & 1 for value in captured]
        errors = [index for index, bit in enumerate(bits) if observed[length + index] != bit]
        if not errors:
            result = "PASS"
            detail = f"pattern of {len(bits)} bits back after {length} cycles"
        else:
            failed += 1
            result = "FAIL"
            delays = [delay for delay in range(cycles - len(bits) + 1)
                      if all(observed[delay + index] == bit for index, bit in enumerate(bits))]
            found = f"the pattern comes back after {delays[0]} cycles" if delays else "no delay gives the pattern back"
            detail = f"{len(errors)} of {len(bits)} bits wrong, first at bit {errors[0]}, {found}"
        print(f"{result:4} {k:>5} {length:>6} {len(chain['lockups']):>7}  {detail}")

    print(f"chains: {CHAINS - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
