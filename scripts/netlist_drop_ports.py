#!/usr/bin/env python3
"""Turn named output ports of a flat gate netlist into internal wires."""

import argparse
import re
import sys


def drop_ports(text, module, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if not header:
        raise SystemExit(f"netlist_drop_ports: module {module} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"netlist_drop_ports: no port {', '.join(missing)} on {module}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # the declarations become wires, so the assigns that drive them stay legal
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = pattern.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            raise SystemExit(f"netlist_drop_ports: {port} is not declared as an output")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as stream:
        text = stream.read()
    with open(args.output, "w") as stream:
        stream.write(drop_ports(text, args.top, args.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
