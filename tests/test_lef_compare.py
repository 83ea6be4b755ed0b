"""Abstract comparison on a small macro, equal and changed."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "lef_compare.py")

SIZE = (9.6, 8.64)
PINS = [
    ("clk", "INPUT", "M4", (0, 4.308, 0.084, 4.332)),
    ("x_in[0]", "INPUT", "M4", (0, 1.260, 0.084, 1.284)),
    ("x_out[0]", "OUTPUT", "M4", (9.516, 1.260, 9.6, 1.284)),
    ("y_in", "INPUT", "M5", (2.400, 8.556, 2.424, 8.64)),
    ("y_out", "OUTPUT", "M5", (2.400, 0, 2.424, 0.084)),
]
SUPPLY = {
    "VDD": ("POWER", [(0.5, 1.0, 9.1, 1.288), (0.5, 5.0, 9.1, 5.288)]),
    "VSS": ("GROUND", [(0.5, 3.0, 9.1, 3.288), (0.5, 7.0, 9.1, 7.288)]),
}


def lef_text(size=SIZE, pins=PINS, supply=SUPPLY, macro="tile"):
    lines = ["# written for the test", "VERSION 5.8 ;", "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             f"MACRO {macro}", "  CLASS BLOCK ;", f"  FOREIGN {macro} 0 0 ;", "  SIZE %g BY %g ;" % size,
             '  PROPERTY note "grade; two" ;']
    for name, direction, layer, rect in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  %g %g" % rect[:2], "          %g %g ;" % rect[2:],
                  "    END", f"  END {name}"]
    for name, (use, rects) in supply.items():
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += ["        RECT  %g %g %g %g ;" % rect for rect in rects]
        lines += ["    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", "     RECT  0 0 %g %g ;" % size, "  END", f"END {macro}", "END LIBRARY", ""]
    return "\n".join(lines)


def replace_pin(name, **changes):
    result = []
    for pin in PINS:
        if pin[0] == name:
            pin = (name, changes.get("direction", pin[1]), changes.get("layer", pin[2]), changes.get("rect", pin[3]))
        result.append(pin)
    return result


class LefCompare(unittest.TestCase):
    def run_check(self, reference, candidate, macro="tile", missing=False):
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for name, text in (("reference.lef", reference), ("candidate.lef", candidate)):
                paths.append(os.path.join(folder, name))
                with open(paths[-1], "w") as out:
                    out.write(text)
            if missing:
                os.remove(paths[1])
            report = os.path.join(folder, "lef_compare.txt")
            result = subprocess.run([sys.executable, SCRIPT, "--reference", paths[0], "--candidate", paths[1],
                                     "--macro", macro, "--report", report], capture_output=True, text=True)
            with open(report) as text:
                result.report = text.read()
            return result

    def assertFails(self, result, *phrases):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(result.report.splitlines()[-1], "lef_compare: FAIL")
        for phrase in phrases:
            self.assertIn(phrase, result.report)

    def test_identical(self):
        result = self.run_check(lef_text(), lef_text())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(result.report, result.stdout)
        self.assertIn("5 signal pins compared, 4 supply shapes compared, 0 differences", result.report)
        self.assertEqual(result.report.splitlines()[-1], "lef_compare: PASS")

    def test_order_of_pins_and_supply_shapes_is_free(self):
        supply = {name: (use, rects[::-1]) for name, (use, rects) in reversed(list(SUPPLY.items()))}
        result = self.run_check(lef_text(), lef_text(pins=PINS[::-1], supply=supply))
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_pin_moved_one_track(self):
        result = self.run_check(lef_text(), lef_text(pins=replace_pin("x_in[0]", rect=(0, 1.308, 0.084, 1.332))))
        self.assertFails(result, "x_in[0]: shape: reference M4 RECT 0 1.26 0.084 1.284, "
                                 "candidate M4 RECT 0 1.308 0.084 1.332")

    def test_pin_moved_one_database_unit(self):
        result = self.run_check(lef_text(), lef_text(pins=replace_pin("y_out", rect=(2.401, 0, 2.425, 0.084))))
        self.assertFails(result, "y_out: shape:")

    def test_pin_on_another_layer(self):
        result = self.run_check(lef_text(), lef_text(pins=replace_pin("x_out[0]", layer="M6")))
        self.assertFails(result, "x_out[0]: LAYER: reference M4, candidate M6")

    def test_pin_moved_to_another_edge(self):
        result = self.run_check(lef_text(), lef_text(pins=replace_pin("x_in[0]", rect=(9.516, 1.260, 9.6, 1.284))))
        self.assertFails(result, "x_in[0]: edge: reference W, candidate E")

    def test_pin_off_the_edge(self):
        result = self.run_check(lef_text(), lef_text(pins=replace_pin("clk", rect=(1, 4.308, 1.084, 4.332))))
        self.assertFails(result, "clk: edge: reference W, candidate not on an edge")

    def test_missing_pin(self):
        result = self.run_check(lef_text(), lef_text(pins=PINS[:-1]))
        self.assertFails(result, "y_out: pin: reference present, candidate missing", "1 differences")

    def test_extra_pin(self):
        extra = ("scan_in", "INPUT", "M4", (0, 2.1, 0.084, 2.124))
        result = self.run_check(lef_text(), lef_text(pins=PINS + [extra]))
        self.assertFails(result, "scan_in: pin: reference missing, candidate present")

    def test_changed_size(self):
        result = self.run_check(lef_text(), lef_text(size=(9.6, 8.856)))
        self.assertFails(result, "macro: SIZE: reference 9.6 BY 8.64, candidate 9.6 BY 8.856")

    def test_changed_supply_shape(self):
        supply = dict(SUPPLY, VSS=("GROUND", [(0.5, 3.0, 9.1, 3.288), (0.5, 7.2, 9.1, 7.488)]))
        result = self.run_check(lef_text(), lef_text(supply=supply))
        self.assertFails(result, "VSS: shape: reference M6 RECT 0.5 7 9.1 7.288, candidate M6 RECT 0.5 7.2 9.1 7.488")

    def test_changed_direction(self):
        result = self.run_check(lef_text(), lef_text(pins=replace_pin("y_out", direction="INOUT")))
        self.assertFails(result, "y_out: DIRECTION: reference OUTPUT, candidate INOUT")

    def test_missing_file(self):
        result = self.run_check(lef_text(), lef_text(), missing=True)
        self.assertFails(result, "cannot compare:", "candidate.lef")

    def test_macro_not_found(self):
        result = self.run_check(lef_text(), lef_text(macro="other"))
        self.assertFails(result, "candidate.lef: no macro tile")

    def test_unparsed_statement(self):
        candidate = lef_text().replace("    USE SIGNAL ;", "    USE SIGNAL ;\n    WEIGHT 3 ;", 1)
        result = self.run_check(lef_text(), candidate)
        self.assertFails(result, "WEIGHT is not understood in pin clk")

    def test_no_signal_pins(self):
        result = self.run_check(lef_text(pins=[]), lef_text(pins=[]))
        self.assertFails(result, "has no signal pins")


if __name__ == "__main__":
    unittest.main()
