#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires, for the equivalence check."""
import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"strip_ports: module {top} not found")
    end = text.index("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s[^;]*?\b" + re.escape(port) + r"\s*;)", r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no single output declaration of {port}")
    return text[:header.start()] + f"module {top}({kept});" + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(strip(text, args.top, args.port))


if __name__ == "__main__":
    main()
