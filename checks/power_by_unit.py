#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

UNITS = [
    "u_frontend/u_cic",
    "u_frontend/u_timing_loop",
    "u_frontend/u_sinc3",
    "u_frontend/u_capture",
    "u_frontend/u_dc_loop",
    "u_frontend/u_sequencer",
    "u_carrier0",
    "u_carrier1",
    "u_carrier2",
    "u_carrier3",
    "u_registers",
    "u_port",
]

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
GATE = re.compile(r"^ICG")


def unit_of(name, cell):
    for unit in UNITS:
        if name.startswith(unit + "/"):
            return unit
    if name.startswith("u_frontend/"):
        return "u_frontend (glue)"
    if "/" not in name and re.match(r"^(BUF|CKINV|INV|HB)", cell) and re.search(r"clkbuf|clkload|cts|CTS", name):
        return "clock tree"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--total", type=float, help="the run's power_mw, which the sum must match")
    parser.add_argument("--rst", help="write the table as reStructuredText")
    args = parser.parse_args()

    power = collections.Counter()
    registers = collections.Counter()
    gates = collections.Counter()
    cells = collections.Counter()
    total = 0.0
    rows = 0
    with open(args.table) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                print(f"power_by_unit: error: unparsed row {row}")
                return 1
            rows += 1
            unit = unit_of(row["instance"], row["cell"])
            total += watts
            power[unit] += watts
            cells[unit] += 1
            if REGISTER.match(row["cell"]):
                registers[unit] += watts
            if GATE.match(row["cell"]):
                gates[unit] += 1
    if rows == 0:
        print("power_by_unit: error: no rows")
        return 1

    total_mw = total * 1e3
    lines = []
    lines.append(f"{'unit':28s} {'mW':>8s} {'share':>6s} {'registers':>10s} {'gates':>6s}")
    for unit, watts in sorted(power.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:28s} {watts * 1e3:8.3f} {100 * watts / total:5.1f}% {registers[unit] * 1e3:10.3f} {gates[unit]:6d}")
    lines.append(f"{'total':28s} {total_mw:8.3f}")
    print("\n".join(lines))

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. Written by checks/power_by_unit.py from sign-off's per-instance power.\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            out.write("   * - Unit\n     - mW\n     - Share\n     - Of it, registers and gates (mW)\n")
            for unit, watts in sorted(power.items(), key=lambda item: -item[1]):
                out.write(f"   * - {unit}\n     - {watts * 1e3:.3f}\n     - {100 * watts / total:.1f}%\n"
                          f"     - {registers[unit] * 1e3:.3f}\n")
            out.write(f"   * - total\n     - {total_mw:.3f}\n     - 100%\n     -\n")

    if args.total is not None and abs(total_mw - args.total) > 0.01 * args.total:
        print(f"power_by_unit: error: the sum {total_mw:.3f} mW differs from the run's {args.total:.3f} mW")
        return 1
    print(f"power_by_unit: {rows} instances, {total_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
