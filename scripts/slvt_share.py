#!/usr/bin/env python3
"""SLVT share of one level's final netlist: SLVT standard cells over all
standard cells with logic, taps, fill and decap left out.

The netlist is the one handed over, so the cells that the clock tree, hold
repair and the routed ECO stage add are counted. An instance whose cell is
neither an ASAP7 standard cell nor a macro named with --macro fails the
check, as does a statement that the reader cannot take apart.
"""

import argparse
import re
import sys

import report_lines

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def statements(path):
    """The netlist's statements, comments taken out, whitespace joined."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def count(path, macros):
    """Flavour counts and the statements that are not understood."""
    flavours = {"R": 0, "L": 0, "SL": 0}
    macro_count = 0
    physical = 0
    unknown = []
    modules = 0
    for statement in statements(path):
        first = statement.split()[0]
        if first == "endmodule":
            # endmodule ends no statement: what follows it belongs to the next one
            rest = statement[len(first):].strip()
            if not rest:
                continue
            statement = rest
            first = statement.split()[0]
        if first == "module":
            modules += 1
            continue
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            unknown.append(statement[:80])
            continue
        master = match.group(1)
        if master in macros:
            macro_count += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            cell = CELL.match(master)
            if cell:
                flavours[cell.group(1)] += 1
            else:
                unknown.append(master)
    return flavours, macro_count, physical, unknown, modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's final Verilog netlist")
    parser.add_argument("--macro", action="append", default=[], help="a macro's cell name, left out of the count")
    parser.add_argument("--limit", type=float, default=0.32, help="largest passing share (default 0.32)")
    parser.add_argument("--report", help="a file that gets the same lines")
    arguments = parser.parse_args()
    return report_lines.run(measure, arguments, arguments.report)


def measure(arguments, say):
    try:
        flavours, macro_count, physical, unknown, modules = count(arguments.netlist, set(arguments.macro))
    except OSError as error:
        say(f"FAIL SLVT share: {error}")
        return 1
    if modules != 1:
        say(f"FAIL SLVT share: {arguments.netlist} holds {modules} modules, one wanted")
        return 1
    if unknown:
        say(f"FAIL SLVT share: {len(unknown)} statements or cells not understood ({unknown[:3]})")
        return 1
    cells = sum(flavours.values())
    if not cells:
        say("FAIL SLVT share: no standard cells")
        return 1
    share = flavours["SL"] / cells
    passed = share <= arguments.limit + 1e-12
    say(f"standard cells {cells}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}; "
          f"{physical} taps, fill and decap and {macro_count} macros left out")
    say(f"{'PASS' if passed else 'FAIL'} SLVT share: {100 * share:.1f}% of {cells} cells, "
          f"at most {100 * arguments.limit:.0f}% wanted")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
