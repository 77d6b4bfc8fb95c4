#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHECKS = {"setup_rise": ("setup", "rise"), "setup_fall": ("setup", "fall"),
          "hold_rise": ("hold", "rise"), "hold_fall": ("hold", "fall")}
HEADER = ["lane", "pin", "direction", "clocks"] + list(CHECKS)
VERDICT = re.compile(r"^view_timing: (view|flat) (\w+) (\w+) (PASS|FAIL)")


class Fault(Exception):
    pass


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# TABLES
def read_table(path):
    if not os.path.isfile(path):
        raise Fault(f"missing table {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Fault(f"{path} does not start with the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Fault(f"{path} line {number} is not a row: {line!r}")
        row = dict(zip(HEADER, fields))
        for column in CHECKS:
            if row[column] != "-":
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise Fault(f"{path} line {number}: {column} is not a slack: {row[column]!r}")
            else:
                row[column] = None
        rows[(row["lane"], row["pin"])] = row
    if not rows:
        raise Fault(f"{path} has no rows")
    return rows


def session_verdict(log, side, mode, corner):
    if not os.path.isfile(log):
        raise Fault(f"missing log {log}")
    with open(log) as handle:
        for line in handle:
            match = VERDICT.match(line)
            if match and match.group(1, 2, 3) == (side, mode, corner):
                if match.group(4) != "PASS":
                    raise Fault(f"the {side} session of {mode} {corner} failed, see {log}")
                return
    raise Fault(f"the {side} session of {mode} {corner} gave no verdict, see {log}")


# COMPARISON
# Slacks are compared at 0.01 ps, the resolution of the view's tables. An arc is optimistic when
# its slack through the view is above its flat slack, and missing when flat times it and the view
# does not.
def compare(view, flat):
    arcs, missing, faults = [], [], []
    counts = {"untimed": 0, "clock pins": 0, "view only": 0}
    for key in sorted(set(view) - set(flat)):
        faults.append(f"{'/'.join(key)} is a lane pin through the view only")
    for key in sorted(set(flat) - set(view)):
        faults.append(f"{'/'.join(key)} is a lane pin of the flat netlist only")
    for key in sorted(set(view) & set(flat)):
        row, other = view[key], flat[key]
        if row["direction"] != other["direction"]:
            faults.append(f"{'/'.join(key)} is an {row['direction']} through the view and an "
                          f"{other['direction']} flat")
            continue
        if row["clocks"] != other["clocks"]:
            faults.append(f"{'/'.join(key)} carries clocks {row['clocks']} through the view and "
                          f"{other['clocks']} flat")
            continue
        if row["clocks"] != "-":
            counts["clock pins"] += 1
            continue
        for column, (check, edge) in CHECKS.items():
            through_view, timed_flat = row[column], other[column]
            arc = {"lane": key[0], "pin": key[1], "bus": bus_of(key[1]), "check": check, "edge": edge,
                   "view": through_view, "flat": timed_flat}
            if through_view is None and timed_flat is None:
                counts["untimed"] += 1
            elif timed_flat is None:
                counts["view only"] += 1
            elif through_view is None:
                missing.append(arc)
            else:
                arc["difference"] = round(round(through_view, 2) - round(timed_flat, 2), 2)
                arcs.append(arc)
    optimistic = [arc for arc in arcs if arc["difference"] > 0]
    return arcs, optimistic, missing, faults, counts


def arc_name(arc):
    return f"{arc['lane']}/{arc['pin']} {arc['check']} {arc['edge']}"


def extreme(arcs, check, pick):
    chosen = [arc for arc in arcs if arc["check"] == check]
    if not chosen:
        return None
    return pick(chosen, key=lambda arc: arc["difference"])


def cell(arc):
    return "-" if arc is None else f"{arc['difference']:+.2f}"


# Arcs that differ only in their lane and bit are listed once, with their range.
def groups(arcs, text):
    found = {}
    for arc in arcs:
        found.setdefault((arc["bus"], arc["check"], arc["edge"]), []).append(arc)
    lines = []
    for (bus, check, edge), members in sorted(found.items()):
        lanes = len({arc["lane"] for arc in members})
        lines.append(f"{bus} {check} {edge}: {len(members)} arcs in {lanes} lanes, {text(members)}")
    return lines


def optimistic_text(members):
    worst = max(members, key=lambda arc: arc["difference"])
    low = min(arc["difference"] for arc in members)
    return (f"view optimistic by {low:.2f} to {worst['difference']:.2f} ps, worst {arc_name(worst)} "
            f"(view {worst['view']:.2f}, flat {worst['flat']:.2f})")


def missing_text(members):
    worst = min(members, key=lambda arc: arc["flat"])
    return f"timed flat only, worst flat slack {worst['flat']:.2f} ps at {arc_name(worst)}"


def number(value):
    return "-" if value is None else f"{value:.3f}"


def compare_command(options):
    failed = False
    rows, details, every = [], [], []
    for mode in options.modes:
        for corner in options.corners:
            case = f"{mode}_{corner}"
            try:
                session_verdict(os.path.join(options.view, case + ".log"), "view", mode, corner)
                session_verdict(os.path.join(options.flat, case + ".log"), "flat", mode, corner)
                view = read_table(os.path.join(options.view, case, "pins.tsv"))
                flat = read_table(os.path.join(options.flat, case, "pins.tsv"))
            except Fault as fault:
                failed = True
                rows.append(f"{mode:6} {corner:6} no comparison: {fault}")
                details.append(f"{mode} {corner}: FAIL\n  {fault}")
                continue
            arcs, optimistic, missing, faults, counts = compare(view, flat)
            if not arcs:
                faults.append("no arc is timed on both sides")
            verdict = "FAIL" if optimistic or missing or faults else "PASS"
            failed = failed or verdict == "FAIL"
            figures = [extreme(arcs, "setup", max), extreme(arcs, "setup", min),
                       extreme(arcs, "hold", max), extreme(arcs, "hold", min)]
            rows.append(f"{mode:6} {corner:6} {len(arcs):6d} " + " ".join(f"{cell(figure):>10}" for figure in figures)
                        + f" {len(optimistic):6d} {len(missing):7d}  {verdict}")
            lines = [f"{mode} {corner}: {verdict}, {len(arcs)} arcs on both sides, {len(optimistic)} optimistic, "
                     f"{len(missing)} timed flat only, {counts['view only']} timed through the view only, "
                     f"{counts['untimed']} untimed on both sides, {counts['clock pins']} clock pins left out"]
            for label, figure in zip(["setup, largest", "setup, smallest", "hold, largest", "hold, smallest"], figures):
                if figure is not None:
                    lines.append(f"  {label:16} {figure['difference']:+9.2f}  {arc_name(figure)} "
                                 f"(view {figure['view']:.2f}, flat {figure['flat']:.2f})")
            lines += [f"  optimistic: {line}" for line in groups(optimistic, optimistic_text)]
            lines += [f"  missing: {line}" for line in groups(missing, missing_text)]
            lines += [f"  fault: {fault}" for fault in faults]
            details.append("\n".join(lines))
            every += [f"{mode}\t{corner}\t{arc['lane']}\t{arc['pin']}\t{arc['check']}\t{arc['edge']}\t"
                      f"{number(arc['view'])}\t{number(arc['flat'])}\t"
                      f"{'-' if 'difference' not in arc else format(arc['difference'], '+.2f')}"
                      for arc in sorted(arcs + missing, key=lambda arc: (arc["lane"], arc["pin"], arc["check"]))]
    table = ["Lane pins through the view against flat timing: largest and smallest view slack minus flat slack (ps),",
             "and the count of arcs on both sides, optimistic through the view, and timed flat only", "",
             f"{'mode':6} {'corner':6} {'arcs':>6} {'setup max':>10} {'setup min':>10} {'hold max':>10} "
             f"{'hold min':>10} {'optim.':>6} {'missing':>7}  verdict"] + rows
    with open(os.path.join(options.out, "arcs.tsv"), "w") as handle:
        handle.write("mode\tcorner\tlane\tpin\tcheck\tedge\tview\tflat\tdifference\n")
        handle.write("".join(line + "\n" for line in every))
    summary = "\n".join(table) + "\n\n" + "\n\n".join(details) + "\n\n" \
        + f"view_timing: {'FAIL' if failed else 'PASS'}\n"
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write(summary)
    print(summary, end="")
    return 1 if failed else 0


# EDITED ARC
# The bad view differs from the view as written in one table, so the comparison of the bad view
# must show that arc more optimistic by the edit in every lane, and optimistic.
def read_arcs(path):
    if not os.path.isfile(path):
        raise Fault(f"missing arc list {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    found = {}
    for line in lines[1:]:
        mode, corner, lane, pin, check, edge, view, flat, difference = line.split("\t")
        if difference != "-":
            found[(lane, pin, check, edge)] = float(difference)
    return found


def edited_command(options):
    written = read_arcs(options.written)
    edited = read_arcs(options.edited)
    lanes = sorted({key[0] for key in written})
    caught = 0
    for lane in lanes:
        key = (lane, options.pin, options.check, options.edge)
        if key not in written or key not in edited:
            print(f"  {lane}/{options.pin} {options.check} {options.edge}: not compared")
            continue
        step = edited[key] - written[key]
        seen = edited[key] > 0 and abs(step - options.by) <= 0.5
        caught += seen
        print(f"  {lane}/{options.pin} {options.check} {options.edge}: {written[key]:+.2f} ps as written, "
              f"{edited[key]:+.2f} ps edited{'' if seen else ', not caught'}")
    print(f"view_timing: the edited arc is optimistic by its {options.by:g} ps in {caught} of {len(lanes)} lanes")
    return 0 if lanes and caught == len(lanes) else 1


# BAD VIEW
# Copies a Liberty view with every value of one table of one arc lowered, so that the arc is
# faster through the view than flat.
def faster_command(options):
    with open(options.lib) as handle:
        text = handle.read()
    pin = re.search(r'\n(\s*)pin\("' + re.escape(options.pin) + r'"\)\s*\{', text)
    if not pin:
        raise Fault(f"{options.lib} has no pin {options.pin}")
    end = text.find("\n" + pin.group(1) + "}", pin.end())
    body = text[pin.end():end]
    edited = None
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        close = body.find("\n      }", timing.end())
        group = body[timing.end():close]
        related = re.search(r'related_pin : "([^"]+)";', group)
        kind = re.search(r"timing_type : (\w+);", group)
        if not related or related.group(1) != options.related or not kind or kind.group(1) != options.timing_type:
            continue
        if ("sdf_cond" in group) != options.early:
            continue
        table = re.search(options.table + r"\(\w+\)\s*\{\s*values\(([^;]*)\);", group)
        if not table:
            raise Fault(f"the {options.timing_type} arc of {options.pin} has no table {options.table}")
        numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.group(1))]
        lowered = re.sub(r"-?[\d.]+(?:e-?\d+)?", lambda value: f"{float(value.group(0)) - options.by:g}", table.group(1))
        start = pin.end() + timing.end() + table.start(1)
        text = text[:start] + lowered + text[start + len(table.group(1)):]
        edited = (len(numbers), min(numbers), max(numbers))
        break
    if edited is None:
        raise Fault(f"{options.pin} has no {'early ' if options.early else ''}{options.timing_type} arc "
                    f"from {options.related}")
    with open(options.out, "w") as handle:
        handle.write(text)
    count, low, high = edited
    print(f"view_timing: {options.out}: {options.table} of {options.related} to {options.pin} "
          f"({options.timing_type}), {count} values of {low:g} to {high:g} lowered by {options.by:g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--view", required=True, help="folder of the view sessions")
    command.add_argument("--flat", required=True, help="folder of the flat sessions")
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("edited")
    command.add_argument("--written", required=True, help="arcs.tsv with the view as written")
    command.add_argument("--edited", required=True, help="arcs.tsv with the edited view")
    command.add_argument("--pin", required=True)
    command.add_argument("--check", required=True, choices=["setup", "hold"])
    command.add_argument("--edge", required=True, choices=["rise", "fall"])
    command.add_argument("--by", type=float, required=True, help="ps")
    command = commands.add_parser("faster")
    command.add_argument("--lib", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--related", required=True)
    command.add_argument("--timing-type", required=True)
    command.add_argument("--early", action="store_true", help="the group with an sdf_cond")
    command.add_argument("--table", required=True)
    command.add_argument("--by", type=float, required=True, help="ps")
    command.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        if options.command == "compare":
            return compare_command(options)
        if options.command == "edited":
            return edited_command(options)
        return faster_command(options)
    except Fault as fault:
        print(f"view_timing: FAIL {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
