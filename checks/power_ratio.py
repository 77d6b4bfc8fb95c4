#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

BUILD_SECONDS = 3600
RUN_SECONDS = 600
POWER_SECONDS = 7200
REGISTER_SHARE = 0.95
DRIVER_SHARE = 0.95
SCOPE = ("power_trace", "bench", "dut")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$", re.M)
SAIF_TIMES = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")


class Fault(Exception):
    pass


def error(message):
    print(f"power_ratio: ERROR {message}")
    sys.exit(1)


def run(command, log, seconds, environment=None):
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds,
                                    env=environment)
        except subprocess.TimeoutExpired:
            raise Fault(f"{command[0]} ran past {seconds} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    return result.returncode, text


# SETTINGS
def read_settings(level_toml, state_runs):
    with open(level_toml, "rb") as handle:
        settings = tomllib.load(handle)
    limits_file = settings.get("include")
    limits = {}
    if limits_file:
        with open(limits_file, "rb") as handle:
            limits = tomllib.load(handle)
    power = settings.get("power")
    if not power or "workload" not in power:
        raise Fault(f"{level_toml} has no [power] workload")
    runs = {
        "full": (power["workload"], power.get("from_ns"), power.get("to_ns")),
        "idle": state_runs,
    }
    for state, (plusargs, start, end) in runs.items():
        if not isinstance(start, str) or not isinstance(end, str):
            raise Fault(f"the {state} run needs its window as two FIGURE names, not {start!r} and {end!r}")
    with open(settings["design"]) as handle:
        design = json.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    return design, runs, macro_mw


# SIMULATION
def plusargs_of(text):
    return ["+" + item.lstrip("+") for item in text.split()]


def simulate(binary, work, state, plusargs, start, end):
    log = os.path.join(work, f"{state}.log")
    status, text = run([binary] + plusargs_of(plusargs), log, RUN_SECONDS)
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or any("FAIL" in line for line in lines):
        raise Fault(f"the {state} run ({plusargs}) did not pass, see {log}")
    figures = dict(FIGURE.findall(text))
    if start not in figures or end not in figures:
        raise Fault(f"the {state} run printed no FIGURE {start} and {end}, see {log}")
    window = (float(figures[start]), float(figures[end]))
    if window[1] - window[0] < 100.0:
        raise Fault(f"the {state} window {window[0]} to {window[1]} ns is too short")

    saif = os.path.join(work, f"{state}.saif")
    if os.path.exists(saif):
        os.remove(saif)
    trace_log = os.path.join(work, f"{state}.trace.log")
    status, text = run([binary] + plusargs_of(plusargs) +
                       [f"+power_file={saif}", f"+power_from_ns={window[0]}", f"+power_to_ns={window[1]}"],
                       trace_log, RUN_SECONDS)
    if status != 0 or "power_trace: window" not in text or not os.path.exists(saif):
        raise Fault(f"the traced {state} run did not reach the end of its window, see {trace_log}")
    trace_figures = dict(FIGURE.findall(text))
    for name, value in trace_figures.items():
        if name in figures and figures[name] != value:
            raise Fault(f"the traced {state} run differs from the first: {name} {value} against {figures[name]}")
    return window, saif


# ACTIVITY
# The simulator counts toggles and high time from the start of the window and writes the end of the
# run as the duration, so the low time is not used.
def read_saif(path, window):
    scale_ps = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    stack = []
    kinds = []
    activity = {}
    duration = None
    scale = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
                scale = int(match.group(1)) * scale_ps[match.group(2)]
            elif text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text.startswith("(SAIFILE"):
                kinds.append("file")
            elif text == ")":
                if not kinds:
                    raise Fault(f"{path}: unbalanced")
                if kinds.pop() == "instance":
                    stack.pop()
            elif text.startswith("(") and kinds and kinds[-1] == "net":
                name, rest = text[1:].split(" ", 1)
                if tuple(stack[:len(SCOPE)]) != SCOPE:
                    continue
                times = dict(SAIF_TIMES.findall(rest))
                if "T1" not in times or "TC" not in times:
                    raise Fault(f"{path}: no T1 or TC in {text}")
                key = "/".join(stack[len(SCOPE):] + [name.replace("\\", "")]).replace(".", "/")
                activity[key] = (int(times["TC"]), int(times["T1"]))
    if scale is None or duration is None:
        raise Fault(f"{path} has no TIMESCALE or DURATION")
    end_ps = duration * scale
    if abs(end_ps - window[1] * 1000.0) > 1.0:
        raise Fault(f"{path} ends at {end_ps} ps, not at the window's end {window[1]} ns")
    if not activity:
        raise Fault(f"{path} holds nothing under {'/'.join(SCOPE)}")
    span_ps = (window[1] - window[0]) * 1000.0
    table = {}
    for key, (toggles, high) in activity.items():
        table[key] = (toggles / (span_ps / 1000.0), min(1.0, high * scale / span_ps))
    return table


def write_activity(table, path):
    with open(path, "w") as handle:
        for key in sorted(table):
            density, duty = table[key]
            handle.write(f"{key}\t{density:.6g}\t{duty:.6g}\n")


# NETLIST
# The lane's netlist is read beside the top's under module names of its own, because both define
# wrappers and shared modules with the same names and possibly other contents.
def rename_modules(source, target, top, prefix):
    with open(source) as handle:
        text = handle.read()
    modules = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
    if top not in modules:
        raise Fault(f"{source} does not define {top}")
    names = modules - {top}
    if not names:
        # A flat netlist, such as a routed one, has nothing that could clash.
        with open(target, "w") as handle:
            handle.write(text)
        return
    pattern = re.compile(r"^(module\s+|\s+)(" + "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True))
                         + r")(\s*\(|\s+\S)", re.M)
    renamed = pattern.sub(lambda match: match.group(1) + prefix + match.group(2) + match.group(3), text)
    with open(target, "w") as handle:
        handle.write(renamed)


# POWER
def power(args, state, activity, work):
    report = os.path.join(work, f"{state}.power.json")
    for stale in (report, report + ".parts", report + ".macros"):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": " ".join(args.lib),
        "POWER_NETLISTS": " ".join(args.netlists),
        "POWER_TOP": args.level,
        "POWER_SDC": args.sdc,
        "POWER_SPEFS": " ".join(args.spef),
        "POWER_ACTIVITY": activity,
        "POWER_REPORT": report,
        "POWER_FORCE": args.force if (args.force and state == "idle") else "",
        "POWER_TREE": "1" if args.spef else "0",
        "POWER_CLOCK_SLEW": str(args.clock_slew_ps),
    })
    log = os.path.join(work, f"{state}.power.log")
    status, text = run(args.sta + ["-no_splash", "-exit", args.script], log, POWER_SECONDS, environment)
    if status != 0 or f"power_ratio_done: {report}" not in text or not os.path.exists(report):
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        raise Fault(f"power of the {state} run failed ({'; '.join(errors[:3]) or 'no report'}), see {log}")
    with open(report) as handle:
        groups = json.load(handle)
    parts = {}
    if os.path.exists(report + ".parts"):
        with open(report + ".parts") as handle:
            parts = {part["name"]: milliwatts(part) for part in json.load(handle)}
    if os.path.exists(report + ".macros"):
        with open(report + ".macros") as handle:
            for macro in json.load(handle):
                for name in parts:
                    if macro["name"].startswith(name + "/"):
                        parts[name] -= milliwatts(macro)
    annotation = re.search(r"^power_ratio_annotation: (.*)$", text, re.M)
    if not annotation:
        raise Fault(f"the {state} power run gave no annotation line, see {log}")
    registers = re.search(r"registers (\d+) of (\d+),", annotation.group(1))
    drivers = re.search(r"drivers (\d+) of (\d+)", annotation.group(1))
    if not registers or not drivers or int(registers.group(2)) == 0 or \
            int(registers.group(1)) < REGISTER_SHARE * int(registers.group(2)) or \
            (args.activity == "netlist" and int(drivers.group(1)) < DRIVER_SHARE * int(drivers.group(2))):
        raise Fault(f"the {state} run's activity reaches too little of the netlist ({annotation.group(1)}), "
                    f"see {log}")
    macros = {name: float(density) for name, density in re.findall(r"^power_ratio_macro: (\S+) (\S+)$", text, re.M)}
    return groups, parts, annotation.group(1), macros


def milliwatts(group, kind="total"):
    return float(group[kind]) * 1e3


def main():
    global RUN_SECONDS
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--idle", default="test=idle:idle_from_ns:idle_to_ns",
                        help="plusargs and window figures of the idle run")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--compile", required=True, help="simulator build of WORK/files.f into WORK/obj")
    parser.add_argument("--activity", choices=("netlist", "rtl"), default="netlist",
                        help="simulate the netlist, or the RTL and carry its registers over by name")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="the lane's netlist, for a level that places the lane")
    parser.add_argument("--spef", nargs="*", default=[], help="pairs of instance path (- for the level) and SPEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--clock-slew-ps", type=float, default=60.0,
                        help="slew of the clock network before the tree, where no parasitics are given")
    parser.add_argument("--force", help="pin patterns with a forced idle activity")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--run-seconds", type=int, default=RUN_SECONDS,
                        help="time-out of each simulation; the top's trace of eight gated lanes took longer than 600 s")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_ratio.tcl"))
    args = parser.parse_args()
    RUN_SECONDS = args.run_seconds
    args.sta = shlex.split(args.sta)
    if len(args.spef) % 2:
        error("--spef takes pairs of instance path and file")

    try:
        for path in [args.netlist, args.sdc] + args.lib + args.models + args.spef[1::2] + \
                ([args.lane_netlist] if args.lane_netlist else []) + ([args.force] if args.force else []):
            if not os.path.isfile(path):
                raise Fault(f"missing {path}")
        idle_parts = args.idle.split(":")
        if len(idle_parts) != 3:
            raise Fault(f"--idle {args.idle} is not PLUSARGS:FROM:TO")
        design, runs, macro_mw = read_settings(args.config, tuple(idle_parts))
        if design["top"] != args.level:
            raise Fault(f"{args.config} describes {design['top']}, not {args.level}")
        os.makedirs(args.work, exist_ok=True)

        # NETLISTS
        args.netlists = [args.netlist]
        if args.lane_netlist:
            lane_copy = os.path.join(args.work, "ddc_lane.v")
            rename_modules(args.lane_netlist, lane_copy, "ddc_lane", "ddc_lane__")
            args.netlists = [lane_copy, args.netlist]

        # BENCH WITH THE WINDOW TRACE
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as handle:
            handle.write("--trace-saif\n--trace-underscore\n")
            handle.write(f"+define+POWER_BENCH={design['bench']['top']}\n")
            sources = args.netlists if args.activity == "netlist" else design["files"]
            for path in args.models + sources + design["bench"]["files"]:
                handle.write(path + "\n")
            handle.write(os.path.relpath(os.path.join(os.path.dirname(args.script), "power_trace.sv")) + "\n")
        binary = os.path.join(args.work, "obj", "Vpower_trace")
        if os.path.exists(binary):
            os.remove(binary)
        status, _ = run(shlex.split(args.compile), os.path.join(args.work, "build.log"), BUILD_SECONDS)
        if status != 0 or not os.path.exists(binary):
            raise Fault(f"the bench did not build, see {os.path.join(args.work, 'build.log')}")

        windows = {}
        activities = {}
        for state, (plusargs, start, end) in runs.items():
            window, saif = simulate(binary, args.work, state, plusargs, start, end)
            table = read_saif(saif, window)
            activities[state] = os.path.join(args.work, f"{state}.activity.tsv")
            write_activity(table, activities[state])
            windows[state] = window

        # POWER OF BOTH RUNS, SIDE BY SIDE
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            futures = {state: pool.submit(power, args, state, activities[state], args.work) for state in runs}
            results = {state: future.result() for state, future in futures.items()}
    except Fault as fault:
        error(str(fault))

    # FIGURES
    cells = {}
    source = "a simulation of the netlist" if args.activity == "netlist" else "the RTL's registers"
    print(f"power_ratio: {args.level} at {args.corner}, limit {args.limit_pct:g}%, activity from {source}, "
          f"netlist {args.netlist}"
          + (f" with {args.lane_netlist}" if args.lane_netlist else "")
          + (", parasitics " + " ".join(args.spef[1::2]) if args.spef
             else f", no parasitics, ideal clocks at {args.clock_slew_ps:g} ps"))
    for state in runs:
        groups, parts, annotation, _ = results[state]
        plusargs = runs[state][0]
        standard = milliwatts(groups["Total"]) - milliwatts(groups["Macro"]) - milliwatts(groups["Pad"])
        cells[state] = standard
        print(f"  {state:4} {plusargs}, {windows[state][0]:.1f} to {windows[state][1]:.1f} ns: "
              f"standard cells {standard:.3f} mW (sequential {milliwatts(groups['Sequential']):.3f}, "
              f"combinational {milliwatts(groups['Combinational']):.3f}, clock {milliwatts(groups['Clock']):.3f}, "
              f"leakage {milliwatts(groups['Total'], 'leakage') - milliwatts(groups['Macro'], 'leakage'):.3f})")
        print(f"       annotated: {annotation}")
        for name, value in sorted(parts.items(), key=lambda item: -item[1]):
            print(f"       {name:24} {value:8.3f} mW")

    # SRAMS, AS AN ESTIMATE
    full_macros = results["full"][3]
    idle_macros = results["idle"][3]
    sram_mw = macro_mw.get("fakeram_256x128")
    if full_macros and sram_mw:
        full_total = sram_mw * len(full_macros)
        idle_total = sum(sram_mw * idle_macros.get(name, 0.0) / density
                         for name, density in full_macros.items() if density > 0.0)
        print(f"  SRAMs (estimate, {sram_mw} mW each at full load, scaled by their clock): "
              f"idle {idle_total:.2f} mW, full {full_total:.2f} mW, not counted in the ratio")

    if cells["full"] <= 0.0:
        error(f"full-load power of {args.level} is {cells['full']} mW")
    ratio = 100.0 * cells["idle"] / cells["full"]
    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    print(f"power_ratio: {args.level} {verdict} idle {cells['idle']:.3f} mW / full {cells['full']:.3f} mW = "
          f"{ratio:.1f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
