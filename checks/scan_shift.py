#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 4

# Scan path through each kind of cell: input pin, output pin, whether it inverts, whether it is a stage.
PATH_CELLS = [
    (r"^SDF[HL]x", "SI", "QN", True, True),
    (r"^DLLx", "D", "Q", False, False),
    (r"^(BUF|HB)", "A", "Y", False, False),
    (r"^INVx", "A", "Y", True, False),
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# A check that could not run ends apart from a verdict, so that no bad case passes for rejected.
def error(message):
    print(f"scan_shift: ERROR {message}")
    sys.exit(2)


def read_netlist(path):
    text = open(path).read()
    start = re.search(r"^\s*module\s+ddc_lane\b", text, re.M)
    if not start:
        error(f"{path} holds no module ddc_lane")
    text = text[start.start():text.index("endmodule", start.start())]

    # Nets joined by an assign count as one.
    alias = {}
    for target, source in ASSIGN.findall(text):
        alias[target.strip()] = source.strip()

    def net(name):
        name = name.strip()
        while name in alias:
            name = alias[name]
        return name

    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net(value) for pin, value in CONNECTION.findall(body)}
        cells[name.strip()] = (master, pins)
        for pin, value in pins.items():
            if pin in OUTPUT_PINS:
                drivers[value] = (name.strip(), pin)
    return cells, drivers, net


def path_cell(master):
    for pattern, pin_in, pin_out, inverts, stage in PATH_CELLS:
        if re.match(pattern, master):
            return pin_in, pin_out, inverts, stage
    return None


# The chain is followed back from its scan_out port, so that a branch into functional logic
# never has to be guessed.
def trace(cells, drivers, net, chain):
    current = net(f"scan_out[{chain}]")
    stages = []
    inversions = 0
    latches = 0
    seen = set()
    while not re.fullmatch(r"scan_in\[\d\]", current):
        if current == "":
            fail(f"chain {chain} is cut: the scan input of {name} is open")
        if current not in drivers:
            fail(f"chain {chain} is cut: net {current} has no driver")
        name, pin = drivers[current]
        master, pins = cells[name]
        kind = path_cell(master)
        if kind is None or kind[1] != pin:
            fail(f"chain {chain} reaches {name} ({master}, pin {pin}), which carries no scan path")
        if name in seen:
            fail(f"chain {chain} closes a loop at {name}")
        seen.add(name)
        pin_in, _, inverts, stage = kind
        inversions += inverts
        if stage:
            stages.append(name)
        elif master.startswith("DLL"):
            latches += 1
        current = pins.get(pin_in, "")
    start = int(current[len("scan_in["):-1])
    if start != chain:
        fail(f"scan_out[{chain}] is fed from scan_in[{start}]")
    return stages[::-1], inversions, latches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--work", required=True, help="folder for the file list and the build")
    parser.add_argument("--compile", required=True,
                        help="simulator build command, reading WORK/files.f and writing WORK/obj")
    parser.add_argument("--compared", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist] + args.models:
        if not os.path.isfile(path):
            error(f"{path} is missing")

    # CHAINS
    cells, drivers, net = read_netlist(args.netlist)
    chained = {}
    plusargs = []
    for chain in range(CHAINS):
        stages, inversions, latches = trace(cells, drivers, net, chain)
        for name in stages:
            if name in chained:
                fail(f"{name} is on chains {chained[name]} and {chain}")
            chained[name] = chain
        invert = inversions % 2
        print(f"scan_shift: chain {chain} has {len(stages)} scan flops, {latches} lockup latches, "
              f"{inversions} inverting stages")
        plusargs += [f"+length{chain}={len(stages)}", f"+invert{chain}={invert}"]
    scan_flops = [name for name, (master, _) in cells.items() if path_cell(master) and path_cell(master)[3]]
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        fail(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain, such as {unchained[0]}")

    # SIMULATION
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    # Taps and other cells without pins have no Liberty function, so they get empty modules.
    physical = sorted({master for master, pins in cells.values() if not pins})
    stubs = os.path.join(args.work, "physical_cells.v")
    with open(stubs, "w") as models:
        models.writelines(f"module {master} ();\nendmodule\n" for master in physical)
    with open(os.path.join(args.work, "files.f"), "w") as files:
        files.write("\n".join(args.models + [stubs, args.netlist, bench]) + "\n")
    start = time.time()
    build = subprocess.run(args.compile, shell=True, capture_output=True, text=True)
    with open(os.path.join(args.work, "build.log"), "w") as log:
        log.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join((build.stdout + build.stderr).splitlines()[-20:]))
        error(f"the bench did not build (exit {build.returncode}), see {args.work}/build.log")
    built = time.time()

    command = [os.path.join(args.work, "obj", "Vscan_shift_tb"), f"+compared={args.compared}",
               f"+seed={args.seed}"] + plusargs
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        error("the bench ran out of its 600 s")
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("scan_shift: chain") or line.startswith("scan_shift: FAIL chain"):
            print(line)
    print(f"scan_shift: built in {built - start:.0f} s, ran in {time.time() - built:.1f} s")
    if "scan_shift: FAIL" not in run.stdout and "scan_shift: PASS" not in run.stdout:
        print("\n".join((run.stdout + run.stderr).splitlines()[-20:]))
        error(f"the bench ended without a verdict (exit {run.returncode}), see {args.work}/run.log")
    if run.returncode != 0 or "scan_shift: PASS" not in run.stdout:
        fail(f"the shift does not return the pattern (exit {run.returncode}), see {args.work}/run.log")
    print(f"scan_shift: PASS {len(chained)} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
