#!/usr/bin/env python3
"""Hold-buffer area of one level as a share of its cell area, from the DEF."""

import argparse
import glob
import os
import re
import sys

import report_lines

# Cells without logic, left out of the cell area as sign-off counts it
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_NAME = re.compile(r"^hold\d*")
DELAY_MASTER = re.compile(r"^HB\d")


def read_masters(paths):
    """Class and area in um2 of every macro in the LEFs."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "area": 0.0}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_components(path):
    """Instance and master of every component in the DEF."""
    components = []
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += words
        if statement[-1] == ";" or statement[-1].endswith(";"):
            if statement[0] == "-":
                components.append((statement[1].replace("\\", ""), statement[2]))
            statement = []
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", help="the kit's platform folder, for its cell LEFs")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--limit", type=float, default=0.07, help="failing share (default 0.07)")
    parser.add_argument("--report", help="a file that gets the same lines")
    arguments = parser.parse_args()
    return report_lines.run(measure, arguments, arguments.report)


def measure(arguments, say):
    lefs = list(arguments.lef)
    if arguments.platform:
        lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + lefs
    for path in [arguments.def_file] + lefs:
        if not os.path.exists(path):
            say(f"FAIL hold buffers: {path} is missing")
            return 1
    if not lefs:
        say("FAIL hold buffers: no LEF given")
        return 1
    masters = read_masters(lefs)
    components = read_components(arguments.def_file)
    if not components:
        say(f"FAIL hold buffers: {arguments.def_file} has no components")
        return 1

    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        say(f"FAIL hold buffers: {len(unknown)} masters without a LEF ({unknown[:5]})")
        return 1

    # The repair names its hold buffers hold*. HB delay cells are counted
    # under any name, since hold is all that they are freed for.
    cells = 0
    area = 0.0
    named = [0, 0.0]
    delay = [0, 0.0]
    for name, master in components:
        entry = masters[master]
        if not entry["class"].startswith("CORE") or PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        area += entry["area"]
        if HOLD_NAME.match(name):
            named[0] += 1
            named[1] += entry["area"]
        elif DELAY_MASTER.match(master):
            delay[0] += 1
            delay[1] += entry["area"]
    if not cells:
        say("FAIL hold buffers: no standard cells")
        return 1

    hold_count = named[0] + delay[0]
    hold_area = named[1] + delay[1]
    share = hold_area / area
    passed = share < arguments.limit - 1e-12
    say(f"cells {cells}, cell area {area:.2f} um2 (taps, fill and decap left out)")
    say(f"hold buffers named hold*: {named[0]}, {named[1]:.2f} um2")
    say(f"HB delay cells under other names: {delay[0]}, {delay[1]:.2f} um2")
    say(f"{'PASS' if passed else 'FAIL'} hold buffers: {hold_count} cells, {hold_area:.2f} um2, "
        f"{100 * share:.2f}% of the cell area, under {100 * arguments.limit:.0f}% wanted")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
