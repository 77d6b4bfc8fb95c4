#!/usr/bin/env python3
"""Count the cells of a hierarchical netlist under each instance of its top."""
import argparse
import re

MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$", re.M)
FLOP = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")


def read_modules(text):
    modules = {}
    for match in MODULE.finditer(text):
        modules[match.group(1)] = [(kind, name.lstrip("\\")) for kind, name in INSTANCE.findall(match.group(2))]
    return modules


def totals(modules, module, cache):
    if module not in cache:
        cells = registers = 0
        for kind, _ in modules[module]:
            if kind in modules:
                sub_cells, sub_registers = totals(modules, kind, cache)
                cells += sub_cells
                registers += sub_registers
            else:
                cells += 1
                registers += bool(FLOP.match(kind))
        cache[module] = (cells, registers)
    return cache[module]


def census(modules, module, counts):
    for kind, _ in modules[module]:
        if kind in modules:
            counts[kind] = counts.get(kind, 0) + 1
            census(modules, kind, counts)
    return counts


def walk(modules, module, path, depth, cache, rows):
    own = sum(1 for kind, _ in modules[module] if kind not in modules)
    cells, registers = totals(modules, module, cache)
    rows.append((path, module, own, cells, registers))
    if depth > 0:
        for kind, name in sorted(modules[module], key=lambda item: item[1]):
            if kind in modules:
                walk(modules, kind, f"{path}/{name}" if path else name, depth - 1, cache, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()
    with open(args.netlist) as source:
        modules = read_modules(source.read())
    rows = []
    walk(modules, args.top, "", args.depth, {}, rows)
    print(f"{'instance':<48} {'module':<24} {'own':>8} {'cells':>8} {'seq':>8}")
    for path, module, own, cells, registers in rows:
        print(f"{path or '(top)':<48} {module:<24} {own:>8} {cells:>8} {registers:>8}")
    cache = {}
    print()
    # Variants that synthesis writes for unlike places (name$1) count with their module.
    merged = {}
    for module, count in census(modules, args.top, {}).items():
        cells, registers = totals(modules, module, cache)
        entry = merged.setdefault(module.split("$")[0], [0, 0, 0])
        entry[0] += count
        entry[1] += count * cells
        entry[2] += count * registers
    print(f"{'module':<24} {'instances':>9} {'cells':>10} {'seq':>8}")
    for module, (count, cells, registers) in sorted(merged.items()):
        print(f"{module:<24} {count:>9} {cells:>10} {registers:>8}")


if __name__ == "__main__":
    main()
