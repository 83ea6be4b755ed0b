#!/usr/bin/env python3
"""Gates of a metal-only fix built from spare kinds, each proved against its function.

A fix restates every gate of its patch in the kinds that the spare clusters
hold. Each form below names the spares it takes, what drives each of their
inputs (an input of the gate, the cluster's tie-low 0 or tie-high 1, or the
output of an earlier spare of the form), and the function it must give. The
proof evaluates every input combination with the kit's own Liberty functions.
"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

KINDS = {"inv": "INVx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
         "ao22": "AO22x1", "xor2": "XOR2x1", "buf": "BUFx4"}

# gate: (inputs, function in Python, spares as (name, kind, {pin: source}))
FORMS = {
    "INV from INVx2": ("a", "not a", [("y", "inv", {"A": "a"})]),
    "INV from NAND2": ("a", "not a", [("y", "nand2", {"A": "a", "B": 1})]),
    "INV from NOR2": ("a", "not a", [("y", "nor2", {"A": "a", "B": 0})]),
    "INV from XOR2": ("a", "not a", [("y", "xor2", {"A": "a", "B": 1})]),
    "BUF from BUFx4": ("a", "a", [("y", "buf", {"A": "a"})]),
    "BUF from AO22": ("a", "a", [("y", "ao22", {"A1": "a", "A2": 1, "B1": 0, "B2": 0})]),
    "AND2 from AO22": ("ab", "a and b", [("y", "ao22", {"A1": "a", "A2": "b", "B1": 0, "B2": 0})]),
    "OR2 from AO22": ("ab", "a or b", [("y", "ao22", {"A1": "a", "A2": 1, "B1": "b", "B2": 1})]),
    "NAND2 from AOI22": ("ab", "not (a and b)", [("y", "aoi22", {"A1": "a", "A2": "b", "B1": 0, "B2": 0})]),
    "NOR2 from OAI22": ("ab", "not (a or b)", [("y", "oai22", {"A1": "a", "A2": "b", "B1": 1, "B2": 0})]),
    "AO21 from AO22": ("abc", "(a and b) or c", [("y", "ao22", {"A1": "a", "A2": "b", "B1": "c", "B2": 1})]),
    "AOI21 from AOI22": ("abc", "not ((a and b) or c)",
                         [("y", "aoi22", {"A1": "a", "A2": "b", "B1": "c", "B2": 1})]),
    "OAI21 from OAI22": ("abc", "not ((a or b) and c)",
                         [("y", "oai22", {"A1": "a", "A2": "b", "B1": "c", "B2": 0})]),
    "XNOR2 from XOR2 and INV": ("ab", "a == b", [("x", "xor2", {"A": "a", "B": "b"}), ("y", "inv", {"A": "x"})]),
    "MUX2 from AO22 and INV": ("sab", "b if s else a",
                               [("sn", "inv", {"A": "s"}), ("y", "ao22", {"A1": "s", "A2": "b", "B1": "sn", "B2": "a"})]),
    "MUX2 from AOI22 and INV on complements": ("spq", "(not q) if s else (not p)",
                                               [("sn", "inv", {"A": "s"}),
                                                ("y", "aoi22", {"A1": "s", "A2": "q", "B1": "sn", "B2": "p"})]),
    "AND3 from AO22 twice": ("abc", "a and b and c", [("x", "ao22", {"A1": "a", "A2": "b", "B1": 0, "B2": 0}),
                                                      ("y", "ao22", {"A1": "x", "A2": "c", "B1": 0, "B2": 0})]),
    "AND4 from NAND2, NAND2, NOR2": ("abcd", "a and b and c and d",
                                     [("x", "nand2", {"A": "a", "B": "b"}), ("z", "nand2", {"A": "c", "B": "d"}),
                                      ("y", "nor2", {"A": "x", "B": "z"})]),
    "AND2 from NAND2 and INV": ("ab", "a and b", [("x", "nand2", {"A": "a", "B": "b"}), ("y", "inv", {"A": "x"})]),
}


def liberty_functions(paths):
    """The output function of every cell, from Liberty text."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell:
                    functions.setdefault(cell, match.group(1))
    return functions


def evaluate(expression, values):
    """Evaluate a Liberty Boolean function: ! or ', *, & or juxtaposition, +, |, ^."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|\d", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"unfinished {expression}")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced {expression}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise ValueError(f"unknown name {token} in {expression}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    value = either()
    if position != len(tokens):
        raise ValueError(f"unparsed {expression}")
    return value


def prove(form, functions, flavour="L"):
    inputs, wanted, spares = form
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        nets = dict(zip(inputs, bits))
        for name, kind, pins in spares:
            cell = f"{KINDS[kind]}_ASAP7_75t_{flavour}"
            if cell not in functions:
                raise KeyError(f"no Liberty function for {cell}")
            values = {pin: (source if isinstance(source, int) else nets[source]) for pin, source in pins.items()}
            nets[name] = evaluate(functions[cell], values)
        expected = int(bool(eval(wanted, {}, dict(zip(inputs, bits)))))
        if nets["y"] != expected:
            return f"{dict(zip(inputs, bits))} gives {nets['y']}, not {expected}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--form", action="append", help="prove these forms only")
    args = parser.parse_args()
    paths = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*_LVT_SS_nldm_*.lib*")))
    if not paths:
        print(f"FAIL forms: no LVT SS Liberty under {args.platform}")
        return 1
    functions = liberty_functions(paths)
    failed = 0
    for name, form in FORMS.items():
        if args.form and name not in args.form:
            continue
        fault = prove(form, functions)
        print(f"{'FAIL' if fault else 'PASS'} {name}" + (f": {fault}" if fault else ""))
        failed += bool(fault)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
