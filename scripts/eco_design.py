#!/usr/bin/env python3
"""Design description of an ECO level or a speed grade: the released one's, with the patched copies of its sources."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the released level's design.json")
    parser.add_argument("--src", required=True, help="folder that holds the patched copy of the sources")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target for a speed grade")
    parser.add_argument("--sdc", help="the level's functional constraints, for a speed grade")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    moved = []

    def patched(path):
        copy = os.path.join(arguments.src, path)
        if os.path.exists(copy):
            moved.append(path)
            return copy
        return path

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    if not moved:
        sys.exit(f"eco_design: no source of {arguments.design} is under {arguments.src}")

    clocks = {clock["port"]: clock for clock in design.get("clocks", [])}
    for setting in arguments.clock:
        port, _, period = setting.partition("=")
        if port not in clocks or not period:
            sys.exit(f"eco_design: --clock {setting} names no clock of {arguments.design}")
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)
    if arguments.sdc:
        if not os.path.exists(arguments.sdc):
            sys.exit(f"eco_design: {arguments.sdc} does not exist")
        design["flow"]["sdc"] = [arguments.sdc]
    with open(arguments.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_design: {len(moved)} files from {arguments.src}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
