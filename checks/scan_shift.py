#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 4
LANES = [f"u_lane{index}" for index in range(8)]
LEVELS = ("ddc_lane", "fribourg_ddc")
BUILD_SECONDS = 3600
RUN_SECONDS = 600

# Scan path through each kind of cell: input pin, output pin, whether it inverts, and its kind.
PATH_CELLS = [
    (r"^SDFHx", "SI", "QN", True, "rising"),
    (r"^SDFLx", "SI", "QN", True, "falling"),
    (r"^DLLx", "D", "Q", False, "latch"),
    (r"^DHLx", "D", "Q", False, "latch"),
    (r"^(BUF|HB)", "A", "Y", False, "buffer"),
    (r"^(INVx|CKINV)", "A", "Y", True, "buffer"),
]
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_BUFFERS = r"^(BUF|HB|INV|CKINV)"
CLOCK_GATES = r"^ICGx"

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
MODULE_NAME = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
CONSTANT = re.compile(r"^(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Fault(Exception):
    pass


def fail(messages):
    for message in messages:
        print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# A check that could not run ends apart from a verdict, so that no bad case passes for rejected.
def error(message):
    print(f"scan_shift: ERROR {message}")
    sys.exit(2)


def path_cell(master):
    for pattern, pin_in, pin_out, inverts, kind in PATH_CELLS:
        if re.match(pattern, master):
            return pin_in, pin_out, inverts, kind
    return None


def split_top(text):
    items, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item.strip() for item in items]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ranges = {}
        self.directions = {}
        for kind, msb, lsb, names in DECLARATION.findall(body):
            for signal in names.split(","):
                signal = signal.strip().lstrip("\\")
                if not signal:
                    continue
                if msb != "":
                    self.ranges[signal] = (int(msb), int(lsb))
                if kind != "wire":
                    self.directions[signal] = kind
        self.inputs = {bit for signal, kind in self.directions.items() if kind == "input" for bit in self.bits(signal)}
        self.cells = {}
        for master, name, body_text in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            self.cells[name.strip().lstrip("\\")] = (master, [(pin, value) for pin, value in CONNECTION.findall(body_text)])
        self.assigns = ASSIGN.findall(body)

    # Bits of an expression, most significant first; an open pin is one empty bit.
    def bits(self, expression):
        expression = expression.strip()
        if expression == "":
            return [""]
        if expression.startswith("{"):
            return [bit for item in split_top(expression[1:-1]) for bit in self.bits(item)]
        constant = CONSTANT.match(expression.replace(" ", ""))
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            name, _, rest = expression[1:].partition(" ")
            rest = rest.strip()
        else:
            match = re.fullmatch(r"(\w+)\s*(\[.*\])?", expression)
            if not match:
                raise Fault(f"{self.name}: cannot read the expression {expression}")
            name, rest = match.group(1), match.group(2) or ""
        if rest:
            select = re.fullmatch(r"\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]", rest)
            if not select:
                raise Fault(f"{self.name}: cannot read the select {expression}")
            msb = int(select.group(1))
            lsb = int(select.group(2)) if select.group(2) is not None else msb
        elif name in self.ranges:
            msb, lsb = self.ranges[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Design:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            text = open(path).read()
            for name, _, body in MODULE.findall(text):
                if name in self.modules:
                    error(f"module {name} is defined twice")
                self.modules[name] = Module(name, body)
        for module in self.modules.values():
            self.connect(module)

    # Pins by bit and the driver of every net, with nets joined by an assign counted as one.
    def connect(self, module):
        alias = {}
        for target, source in module.assigns:
            targets, sources = module.bits(target), module.bits(source)
            if len(targets) != len(sources):
                raise Fault(f"{module.name}: assign {target} = {source} joins buses of different widths")
            alias.update(zip(targets, sources))

        def net(name):
            seen = set()
            while name in alias and name not in seen:
                seen.add(name)
                name = alias[name]
            return name

        module.net = net
        module.pins = {}
        module.drivers = {}
        for name, (master, connections) in module.cells.items():
            child = self.modules.get(master)
            pins = {}
            for pin, value in connections:
                if not value.strip():
                    continue
                values = module.bits(value)
                if child is None:
                    pins[pin] = net(values[0])
                    continue
                pin_bits = child.bits(pin)
                if len(pin_bits) != len(values):
                    raise Fault(f"{module.name}: {name} pin {pin} takes {len(pin_bits)} bits, given {len(values)}")
                pins.update((pin_bit, net(value_bit)) for pin_bit, value_bit in zip(pin_bits, values))
            module.pins[name] = pins
            for pin, value in pins.items():
                output = (child.directions.get(pin.split("[")[0]) == "output") if child else pin in CELL_OUTPUTS
                if output and value:
                    module.drivers.setdefault(value, []).append((name, pin))


class Stage:
    def __init__(self, partition, name, master, kind, clock):
        self.partition = partition
        self.name = name
        self.master = master
        self.kind = kind
        self.clock = clock

    def full_name(self):
        return f"{self.partition}/{self.name}" if self.partition else self.name


# The clock tree of a register: the first cell behind its clock pin that is neither a buffer,
# an inverter nor a clock gate, or the partition's port.
def clock_tree(module, partition, name):
    net = module.pins[name].get("CLK", "")
    for _ in range(256):
        if net in module.inputs:
            return f"{partition}/{net}" if partition else net
        if net not in module.drivers:
            return f"{partition}/(open clock of {name})"
        driver, _ = module.drivers[net][0]
        master = module.cells[driver][0]
        if re.match(CLOCK_BUFFERS, master):
            net = module.pins[driver].get("A", "")
        elif re.match(CLOCK_GATES, master):
            net = module.pins[driver].get("CLK", "")
        else:
            return f"{partition}/{driver}" if partition else driver
    return f"{partition}/(clock loop at {name})"


# A chain is followed back from its scan_out port, so that a branch into functional logic never
# has to be guessed, and into every partition whose netlist is given. Returns its stages from
# scan_in to scan_out and the number of inverting cells.
def trace(design, module, partition, chain):
    stages = []
    inversions = 0
    seen = set()
    where = f"{partition}/" if partition else ""
    current = module.net(f"scan_out[{chain}]")
    reader = f"port scan_out[{chain}]"
    while current != f"scan_in[{chain}]":
        if current == "":
            raise Fault(f"chain {chain} is cut: the scan input of {where}{reader} is open")
        if re.fullmatch(r"1'b[01]", current):
            raise Fault(f"chain {chain} is tied to {current} before {where}{reader}")
        if current in module.inputs:
            raise Fault(f"chain {chain} reaches port {where}{current}, not scan_in[{chain}]")
        if current not in module.drivers:
            raise Fault(f"chain {chain} is cut: {where}net {current} has no driver")
        if len(module.drivers[current]) > 1:
            names = " and ".join(f"{where}{name}" for name, _ in module.drivers[current])
            raise Fault(f"chain {chain} reaches net {where}{current}, which {names} drive together")
        name, pin = module.drivers[current][0]
        master = module.cells[name][0]
        if name in seen:
            raise Fault(f"chain {chain} closes a loop at {where}{name}")
        seen.add(name)
        child = design.modules.get(master)
        if child is not None:
            if pin != f"scan_out[{chain}]":
                raise Fault(f"chain {chain} leaves {name} by its pin {pin}")
            inner, inner_inversions = trace(design, child, f"{partition}/{name}" if partition else name, chain)
            stages += inner[::-1]
            inversions += inner_inversions
            current = module.pins[name].get(f"scan_in[{chain}]", "")
            reader = name
            continue
        kind = path_cell(master)
        if kind is None or kind[1] != pin:
            raise Fault(f"chain {chain} reaches {where}{name} ({master}, pin {pin}), which carries no scan path")
        pin_in, _, inverts, cell_kind = kind
        inversions += inverts
        if cell_kind != "buffer":
            stages.append(Stage(partition, name, master, cell_kind, clock_tree(module, partition, name)))
        current = module.pins[name].get(pin_in, "")
        reader = name
    return stages[::-1], inversions


# Latches may only hand a chain from one clock tree to another inside a partition, and no port
# may be driven by one.
def placement_faults(chain, stages, top):
    faults = []
    by_partition = {}
    for stage in stages:
        by_partition.setdefault(stage.partition, []).append(stage)
    for partition, own in by_partition.items():
        if own[-1].kind != "rising":
            where = f"{partition}/" if partition else ""
            faults.append(f"chain {chain}: {where}scan_out[{chain}] is driven by {own[-1].full_name()} "
                          f"({own[-1].master}), not by a rising-edge flop")
    if not any(stage.partition == "" for stage in stages):
        faults.append(f"chain {chain}: {top} has no scan flop of its own before scan_out[{chain}]")
    for index, stage in enumerate(stages):
        before = stages[index - 1] if index else None
        after = stages[index + 1] if index + 1 < len(stages) else None
        if stage.kind == "latch":
            if not stage.master.startswith("DLL"):
                faults.append(f"chain {chain}: lockup latch {stage.full_name()} ({stage.master}) is open "
                              "while its clock is high")
            if before is None or after is None or before.kind == "latch" or after.kind == "latch":
                faults.append(f"chain {chain}: lockup latch {stage.full_name()} does not stand between two flops")
            elif before.partition != stage.partition or after.partition != stage.partition:
                faults.append(f"chain {chain}: lockup latch {stage.full_name()} stands between partitions")
            elif before.clock == after.clock:
                faults.append(f"chain {chain}: lockup latch {stage.full_name()} stands inside the tree of {before.clock}")
            elif stage.clock != before.clock:
                faults.append(f"chain {chain}: lockup latch {stage.full_name()} is clocked by {stage.clock}, "
                              f"not by the tree before it ({before.clock})")
        elif before is not None and before.kind != "latch" and before.partition == stage.partition \
                and before.clock != stage.clock:
            faults.append(f"chain {chain}: {before.full_name()} ({before.clock}) feeds {stage.full_name()} "
                          f"({stage.clock}) without a lockup latch")
    return faults


def partition_faults(chain, stages, children):
    order = []
    for stage in stages:
        partition = stage.partition.split("/")[0]
        if not order or order[-1] != partition:
            order.append(partition)
    expected = [name for name in LANES if name in children] + [""]
    if order != expected:
        names = ", ".join(name or "own segment" for name in order)
        return [f"chain {chain} passes {names}, where it must pass {expected[0]} to {expected[-2]} in turn, "
                "then the own segment"]
    return []


def describe(stages):
    parts = []
    for stage in stages:
        if stage.kind == "latch":
            parts.append(["lockup latch", None])
        elif parts and parts[-1][0] == stage.clock:
            parts[-1][1] += 1
        else:
            parts.append([stage.clock, 1])
    return ", ".join(tree if count is None else f"{tree} {count}" for tree, count in parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", choices=LEVELS, default="ddc_lane")
    parser.add_argument("--lane", help="netlist of the lane partition that the top instantiates")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--work", required=True, help="folder for the file list and the build")
    parser.add_argument("--compile", required=True,
                        help="simulator build command, reading WORK/files.f and writing WORK/obj")
    parser.add_argument("--compared", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.top == "fribourg_ddc" and not args.lane:
        error("the top needs --lane, a lane netlist or the stand-in lane")
    netlists = [args.netlist] + ([args.lane] if args.lane else [])
    for path in netlists + args.models:
        if not os.path.isfile(path):
            error(f"{path} is missing")

    # CHAINS
    try:
        design = Design(netlists)
    except Fault as fault:
        error(str(fault))
    if args.top not in design.modules:
        error(f"{args.netlist} holds no module {args.top}")
    top = design.modules[args.top]
    children = {name for name, (master, _) in top.cells.items() if master in design.modules}
    if args.top == "fribourg_ddc" and not children:
        error(f"the top instantiates no module of {args.lane}")
    if args.top == "fribourg_ddc" and children != set(LANES):
        fail([f"the top instantiates {', '.join(sorted(children))} as lanes, not {', '.join(LANES)}"])

    faults = []
    chained = {}
    plusargs = []
    cycles = 0
    total_latches = 0
    for chain in range(CHAINS):
        try:
            stages, inversions = trace(design, top, "", chain)
        except Fault as fault:
            faults.append(str(fault))
            continue
        flops = [stage for stage in stages if stage.kind != "latch"]
        for stage in flops:
            if stage.full_name() in chained:
                faults.append(f"{stage.full_name()} is on chains {chained[stage.full_name()]} and {chain}")
            chained[stage.full_name()] = chain
        faults += placement_faults(chain, stages, args.top)
        if children:
            faults += partition_faults(chain, stages, children)

        latches = len(stages) - len(flops)
        total_latches += latches
        own = [stage for stage in flops if stage.partition == ""]
        summary = f"scan_shift: chain {chain} has {len(flops)} scan flops"
        if children:
            lengths = sorted({sum(1 for stage in flops if stage.partition.split("/")[0] == lane) for lane in LANES})
            summary += f" ({len(own)} own, {len(children)} lanes of {' or '.join(map(str, lengths))})"
        summary += f", {latches} lockup latches, {inversions} inverting cells"
        if stages:
            summary += f", last {stages[-1].full_name()} ({stages[-1].master})"
        print(summary)
        for partition in [""] + ([LANES[0]] if children else []):
            segment = [stage for stage in stages if stage.partition == partition]
            if segment:
                label = f"{partition} (as every lane)" if partition else args.top
                print(f"scan_shift: chain {chain} in {label}: {describe(segment)}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversions % 2}"]
        cycles = max(cycles, len(flops) + args.compared)

    # Every scan flop of every partition must be on a chain.
    def scan_flops(module, partition):
        for name, (master, _) in module.cells.items():
            child = design.modules.get(master)
            if child is not None:
                yield from scan_flops(child, f"{partition}/{name}" if partition else name)
            elif path_cell(master) and path_cell(master)[3] in ("rising", "falling"):
                yield f"{partition}/{name}" if partition else name
    flops = list(scan_flops(top, ""))
    unchained = [name for name in flops if name not in chained]
    if unchained:
        faults.append(f"{len(unchained)} of {len(flops)} scan flops are on no chain, such as {unchained[0]}")
    if faults:
        fail(faults)
    ports = CHAINS * (1 + len(children))
    print(f"scan_shift: structure of {args.top} passes: {len(flops)} scan flops on {CHAINS} chains, "
          f"{total_latches} lockup latches each between two clock trees of one partition, "
          f"{ports} scan_out ports each driven by a rising-edge flop")

    # SIMULATION
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    # Taps and other cells without pins have no Liberty function, so they get empty modules.
    modelled = set()
    for path in args.models:
        modelled.update(MODULE_NAME.findall(open(path).read()))
    connected = {master for module in design.modules.values() for master, pins in module.cells.values() if pins}
    physical = sorted({master for module in design.modules.values() for master, pins in module.cells.values()
                       if not pins} - connected - modelled - set(design.modules))
    stubs = os.path.join(args.work, "physical_cells.v")
    with open(stubs, "w") as models:
        models.writelines(f"module {master} ();\nendmodule\n" for master in physical)
    defines = ["+define+SCAN_SHIFT_TOP"] if args.top == "fribourg_ddc" else []
    with open(os.path.join(args.work, "files.f"), "w") as files:
        files.write("\n".join(defines + args.models + [stubs] + netlists[::-1] + [bench]) + "\n")
    start = time.time()
    try:
        build = subprocess.run(args.compile, shell=True, capture_output=True, text=True, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        error(f"the bench did not build in {BUILD_SECONDS} s")
    with open(os.path.join(args.work, "build.log"), "w") as log:
        log.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join((build.stdout + build.stderr).splitlines()[-20:]))
        error(f"the bench did not build (exit {build.returncode}), see {args.work}/build.log")
    built = time.time()

    command = [os.path.join(args.work, "obj", "Vscan_shift_tb"), f"+compared={args.compared}",
               f"+seed={args.seed}"] + plusargs
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        error(f"the bench ran out of its {RUN_SECONDS} s")
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("scan_shift: chain") or line.startswith("scan_shift: FAIL chain"):
            print(line)
    print(f"scan_shift: {cycles} shift cycles, built in {built - start:.0f} s, ran in {time.time() - built:.1f} s")
    if "scan_shift: FAIL" not in run.stdout and "scan_shift: PASS" not in run.stdout:
        print("\n".join((run.stdout + run.stderr).splitlines()[-20:]))
        error(f"the bench ended without a verdict (exit {run.returncode}), see {args.work}/run.log")
    if run.returncode != 0 or "scan_shift: PASS" not in run.stdout:
        fail([f"the shift does not return the pattern (exit {run.returncode}), see {args.work}/run.log"])
    print(f"scan_shift: PASS {args.top}, {len(chained)} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
