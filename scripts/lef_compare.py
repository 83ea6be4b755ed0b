#!/usr/bin/env python3
"""Check that a macro's abstract keeps the released outline, pins and supply shapes."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from fractions import Fraction

import report_lines

SUPPLY = ("POWER", "GROUND")
SKIPPED_IN_MACRO = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"}
SKIPPED_IN_PIN = {"SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


class LefError(Exception):
    pass


class Words:
    """The words of a LEF file with their line numbers, read in order."""

    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as text:
            for number, line in enumerate(text, 1):
                for word in re.findall(r'"[^"]*"|#.*|;|[^\s;]+', line):
                    if not word.startswith("#"):
                        self.items.append((word, number))
        self.at = 0

    def fail(self, message):
        line = self.items[min(max(self.at - 1, 0), len(self.items) - 1)][1] if self.items else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.at >= len(self.items):
            self.fail("file ends inside the macro")
        return self.items[self.at][0]

    def take(self):
        word = self.peek()
        self.at += 1
        return word

    def statement(self):
        """The words up to the next semicolon, which is consumed."""
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.at += 1
        return words


class Macro:
    def __init__(self):
        self.size = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "not given"
        self.use = "SIGNAL"
        self.ports = []


def database_units(words):
    for index in range(len(words.items) - 2):
        if words.items[index][0] == "DATABASE" and words.items[index + 1][0] == "MICRONS":
            try:
                return int(words.items[index + 2][0])
            except ValueError:
                words.at = index + 3
                words.fail("DATABASE MICRONS is not a whole number")
    return 1000


def coordinates(words, values, units):
    """Microns as exact fractions, rounded to the database grid."""
    result = []
    for value in values:
        try:
            scaled = int((Decimal(value) * units).to_integral_value())
        except (InvalidOperation, ValueError, OverflowError):
            words.fail(f"{value} is not a number")
        result.append(Fraction(scaled, units))
    return tuple(result)


def read_lef(path, macro_name):
    words = Words(path)
    units = database_units(words)
    starts = [index for index in range(len(words.items) - 1)
              if words.items[index][0] == "MACRO" and words.items[index + 1][0] == macro_name]
    if not starts:
        raise LefError(f"{path}: no macro {macro_name}")
    if len(starts) > 1:
        raise LefError(f"{path}: macro {macro_name} is defined {len(starts)} times")
    words.at = starts[0] + 2
    macro = Macro()

    while True:
        word = words.take()
        if word == "END":
            name = words.take()
            if name != macro_name:
                words.fail(f"END {name} inside macro {macro_name}")
            break
        if word == "PIN":
            pin = read_pin(words, words.take(), units)
            if pin.name in macro.pins:
                words.fail(f"pin {pin.name} is defined twice")
            macro.pins[pin.name] = pin
        elif word in ("OBS", "DENSITY"):
            while words.peek() != "END":
                words.statement()
            words.take()
        elif word == "SIZE":
            values = words.statement()
            if len(values) != 3 or values[1] != "BY":
                words.fail("SIZE is not of the form SIZE width BY height")
            macro.size = coordinates(words, values[0::2], units)
        elif word == "ORIGIN":
            values = words.statement()
            if coordinates(words, values, units) != (0, 0):
                words.fail(f"ORIGIN {' '.join(values)} is not supported, the edge sides assume the origin at 0 0")
        elif word in SKIPPED_IN_MACRO:
            words.statement()
        else:
            words.fail(f"{word} is not understood in macro {macro_name}")

    if macro.size is None:
        raise LefError(f"{path}: macro {macro_name} has no SIZE")
    if not [pin for pin in macro.pins.values() if pin.use not in SUPPLY]:
        raise LefError(f"{path}: macro {macro_name} has no signal pins")
    if not [pin for pin in macro.pins.values() if pin.use in SUPPLY]:
        raise LefError(f"{path}: macro {macro_name} has no supply pins")
    return macro


def read_pin(words, name, units):
    pin = Pin(name)
    while True:
        word = words.take()
        if word == "END":
            if words.take() != name:
                words.fail(f"pin {name} is not closed by END {name}")
            break
        if word == "DIRECTION":
            pin.direction = " ".join(words.statement())
        elif word == "USE":
            pin.use = " ".join(words.statement())
        elif word == "PORT":
            pin.ports.append(read_port(words, name, units))
        elif word in SKIPPED_IN_PIN or word.startswith("ANTENNA"):
            words.statement()
        else:
            words.fail(f"{word} is not understood in pin {name}")
    if not any(pin.ports):
        words.fail(f"pin {name} has no shapes")
    return pin


def read_port(words, name, units):
    """Shapes as (layer, kind, coordinates), with kind RECT or POLYGON and any MASK."""
    shapes = []
    layer = None
    while True:
        word = words.take()
        if word == "END":
            break
        values = words.statement()
        if word == "LAYER":
            layer = " ".join(values)
        elif word == "CLASS":
            continue
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                words.fail(f"{word} of pin {name} comes before any LAYER")
            kind = [word]
            if values[:1] == ["MASK"]:
                kind += values[:2]
                values = values[2:]
            if word == "RECT" and len(values) != 4 or word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                words.fail(f"{word} of pin {name} has {len(values)} numbers")
            shapes.append((layer, " ".join(kind), coordinates(words, values, units)))
        else:
            words.fail(f"{word} shapes of pin {name} are not supported")
    return tuple(sorted(shapes))


def microns(value):
    return f"{Decimal(value.numerator) / value.denominator:f}"


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} {' '.join(microns(value) for value in points)}"


def edges(pin, size):
    # A shape that reaches or crosses the outline counts for that edge, because the
    # top level's pins straddle its boundary by half their length.
    sides = set()
    for _, _, points in (shape for port in pin.ports for shape in port):
        xs, ys = points[0::2], points[1::2]
        if min(xs) <= 0:
            sides.add("W")
        if max(xs) >= size[0]:
            sides.add("E")
        if min(ys) <= 0:
            sides.add("S")
        if max(ys) >= size[1]:
            sides.add("N")
    return " ".join(side for side in "WENS" if side in sides) or "not on an edge"


def shape_differences(name, reference, candidate):
    """Shapes only one side has, paired in order so that a moved shape reads as one line."""
    only_reference = sorted((Counter(reference) - Counter(candidate)).elements())
    only_candidate = sorted((Counter(candidate) - Counter(reference)).elements())
    lines = []
    for index in range(max(len(only_reference), len(only_candidate))):
        before = shape_text(only_reference[index]) if index < len(only_reference) else "none"
        after = shape_text(only_candidate[index]) if index < len(only_candidate) else "none"
        lines.append((name, "shape", before, after))
    return lines


def compare(reference, candidate):
    differences = []
    signals = 0
    supply_shapes = 0

    if reference.size != candidate.size:
        differences.append(("macro", "SIZE", " BY ".join(map(microns, reference.size)),
                            " BY ".join(map(microns, candidate.size))))

    for name in sorted(set(reference.pins) | set(candidate.pins)):
        before, after = reference.pins.get(name), candidate.pins.get(name)
        if after is None:
            differences.append((name, "pin", "present", "missing"))
            continue
        if before is None:
            differences.append((name, "pin", "missing", "present"))
            continue
        if before.use != after.use:
            differences.append((name, "USE", before.use, after.use))
        if before.direction != after.direction:
            differences.append((name, "DIRECTION", before.direction, after.direction))
        reference_shapes = [shape for port in before.ports for shape in port]
        candidate_shapes = [shape for port in after.ports for shape in port]

        # Supply pins
        if before.use in SUPPLY:
            supply_shapes += len(reference_shapes)
            differences += shape_differences(name, set(reference_shapes), set(candidate_shapes))
            continue

        # Signal pins
        signals += 1
        before_layers = " ".join(sorted({shape[0] for shape in reference_shapes}))
        after_layers = " ".join(sorted({shape[0] for shape in candidate_shapes}))
        if before_layers != after_layers:
            differences.append((name, "LAYER", before_layers, after_layers))
        moved = shape_differences(name, reference_shapes, candidate_shapes)
        differences += moved
        if not moved and sorted(before.ports) != sorted(after.ports):
            differences.append((name, "PORT grouping", f"{len(before.ports)} ports", f"{len(after.ports)} ports"))
        before_edge, after_edge = edges(before, reference.size), edges(after, candidate.size)
        if before_edge != after_edge:
            differences.append((name, "edge", before_edge, after_edge))

    return differences, signals, supply_shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract LEF of the released level")
    parser.add_argument("--candidate", required=True, help="abstract LEF to check")
    parser.add_argument("--macro", required=True, help="macro name, the same in both files")
    parser.add_argument("--report", help="a file that gets the same lines")
    args = parser.parse_args()
    return report_lines.run(measure, args, args.report)


def measure(args, say):
    try:
        reference = read_lef(args.reference, args.macro)
        candidate = read_lef(args.candidate, args.macro)
    except (OSError, UnicodeDecodeError, LefError) as error:
        say(f"cannot compare: {error}")
        say("lef_compare: FAIL")
        return 1

    differences, signals, supply_shapes = compare(reference, candidate)
    for pin, what, before, after in differences:
        say(f"{pin}: {what}: reference {before}, candidate {after}")
    say(f"{signals} signal pins compared, {supply_shapes} supply shapes compared, {len(differences)} differences")
    verdict = "FAIL" if differences else "PASS"
    say(f"lef_compare: {verdict}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
