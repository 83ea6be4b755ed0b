"""Pin alignment check on a small two-by-two array, good and broken."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "pin_alignment.py")

# Two pairs across the vertical channel (M4, y tracks 0.012 + 0.048 k) and
# one across the horizontal channel (M5, x tracks 0.012 + 0.048 k).
PINS = [
    ("x_in[0]", "INPUT", "M4", "W", 1.260),
    ("x_out[0]", "OUTPUT", "M4", "E", 1.260),
    ("x_in[1]", "INPUT", "M4", "W", 1.452),
    ("x_out[1]", "OUTPUT", "M4", "E", 1.452),
    ("y_in", "INPUT", "M5", "N", 2.412),
    ("y_out", "OUTPUT", "M5", "S", 2.412),
]
SIZE = 9.6


def lef_text(pins):
    lines = ["VERSION 5.8 ;", "MACRO tile", "  CLASS BLOCK ;", f"  SIZE {SIZE} BY {SIZE} ;"]
    for name, direction, layer, side, at in pins:
        low, high = at - 0.012, at + 0.012
        rect = {"W": (0, low, 0.2, high), "E": (SIZE - 0.2, low, SIZE, high),
                "N": (low, SIZE - 0.2, high, SIZE), "S": (low, 0, high, 0.2)}[side]
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT %.3f %.3f %.3f %.3f ;" % rect, "    END", f"  END {name}"]
    lines += ["END tile", "END LIBRARY", ""]
    return "\n".join(lines)


def def_text(places, tap=False):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 30000 30000 ) ;",
             "TRACKS Y 12 DO 600 STEP 48 LAYER M4 ;", "TRACKS X 12 DO 600 STEP 48 LAYER M5 ;",
             f"COMPONENTS {len(places)} ;"]
    for name, (x, y, orient) in places.items():
        lines.append(f"    - {name} tile + FIXED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS"]
    nets = []
    for row in (0, 1):
        for bit in (0, 1):
            branch = " ( u_buffer A )" if tap and (row, bit) == (0, 1) else ""
            nets.append(f"    - x{row}_{bit} ( t{row}0 x_out[{bit}] ) ( t{row}1 x_in[{bit}] ){branch} + USE SIGNAL ;")
    for column in (0, 1):
        nets.append(f"    - y{column} ( t0{column} y_out ) ( t1{column} y_in ) + USE SIGNAL ;")
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def with_port(text, cells, port_x):
    """The passing-bus port under t10's y_out, reached through the named cells (master, name)."""
    components = [f"    - {name} {master} + PLACED ( 2000 1000 ) N ;" for master, name in cells]
    text = text.replace("END COMPONENTS", "\n".join(components + ["END COMPONENTS"]))
    text = text.replace(f"COMPONENTS {len(GOOD)} ;", f"COMPONENTS {len(GOOD) + len(cells)} ;")
    text = text.replace("PINS 0 ;\nEND PINS", "PINS 1 ;\n    - pb_out[0] + NET pb_out[0] + DIRECTION OUTPUT + USE SIGNAL\n"
                        f"      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( {port_x} 42 ) N ;\nEND PINS")
    driver = ("t10", "y_out")
    nets = []
    for index, (_, name) in enumerate(cells):
        nets.append(f"    - chain_{index} ( {driver[0]} {driver[1]} ) ( {name} A ) + USE SIGNAL ;")
        driver = (name, "Y")
    nets.append(f"    - pb_out[0] ( PIN pb_out[0] ) ( {driver[0]} {driver[1]} ) + USE SIGNAL ;")
    count = int(text.split("NETS ")[1].split()[0])
    text = text.replace(f"NETS {count} ;", f"NETS {count + len(nets)} ;")
    return text.replace("END NETS", "\n".join(nets + ["END NETS"]))


# Origins on multiples of 0.192 um; channels of 9.6 and 4.8 um
GOOD = {"t00": (0, 14400, "N"), "t01": (19200, 14400, "N"), "t10": (0, 0, "N"), "t11": (19200, 0, "N")}


class PinAlignment(unittest.TestCase):
    def run_check(self, pins, places, extra=(), tap=False, report=False, port=None):
        with tempfile.TemporaryDirectory() as folder:
            lef = os.path.join(folder, "tile.lef")
            placed = os.path.join(folder, "top.def")
            with open(lef, "w") as out:
                out.write(lef_text(pins))
            with open(placed, "w") as out:
                text = def_text(places, tap)
                out.write(with_port(text, *port) if port else text)
            written = os.path.join(folder, "pin_alignment.txt")
            if report:
                extra = [*extra, "--report", written]
            result = subprocess.run([sys.executable, SCRIPT, "--lef", lef, "--def", placed, "--master", "tile", *extra],
                                    capture_output=True, text=True)
            if report:
                with open(written) as text:
                    result.report = text.read()
            return result

    def test_aligned(self):
        result = self.run_check(PINS, GOOD)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS, 6 tile-to-tile nets", result.stdout)

    def test_pin_one_track_off(self):
        pins = [pin if pin[0] != "x_in[1]" else ("x_in[1]", "INPUT", "M4", "W", 1.500) for pin in PINS]
        result = self.run_check(pins, GOOD)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("t00/x_out[1]: track 15.852 um, t01/x_in[1] at 15.900 um", result.stdout)
        self.assertIn("t10/x_out[1]", result.stdout)

    def test_tile_off_grid(self):
        places = dict(GOOD, t11=(19200, 24, "N"))
        result = self.run_check(PINS, places)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("t10/x_out[0]: track 1.260 um, t11/x_in[0] at 1.284 um", result.stdout)

    def test_off_track(self):
        pins = [(name, direction, layer, side, at + 0.024 if layer == "M5" else at)
                for name, direction, layer, side, at in PINS]
        result = self.run_check(pins, GOOD)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("is on no M5 track of the top", result.stdout)

    def test_mirrored_tile(self):
        result = self.run_check(PINS, dict(GOOD, t01=(19200, 14400, "FN")))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("t01: orientation FN", result.stdout)

    def test_branch_to_top_cell(self):
        result = self.run_check(PINS, GOOD, tap=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("t00/x_out[1]: net x0_1 also reaches 1 other pins", result.stdout)

    def test_wide_channel(self):
        result = self.run_check(PINS, GOOD, ["--max-channel", "5"])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("channel to t01 is 9.600 um", result.stdout)

    def test_port_through_buffer_and_delay_cell(self):
        cells = [("HB1xp67_ASAP7_75t_R", "u_hold"), ("BUFx2_ASAP7_75t_R", "u_port")]
        result = self.run_check(PINS, GOOD, port=(cells, 2412))
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_port_off_its_pin_through_delay_cell(self):
        cells = [("HB1xp67_ASAP7_75t_R", "u_hold"), ("BUFx2_ASAP7_75t_R", "u_port")]
        result = self.run_check(PINS, GOOD, port=(cells, 2460))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("t10/y_out: port pb_out[0] on M5 at x 2.460 um, pin on M5 at 2.412 um", result.stdout)

    def test_port_behind_logic(self):
        cells = [("AND2x2_ASAP7_75t_R", "u_gate")]
        result = self.run_check(PINS, GOOD, port=(cells, 2412))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("port pb_out[0]: not traced to a tile pin", result.stdout)

    def test_report_holds_the_printed_lines(self):
        result = self.run_check(PINS, GOOD, report=True)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(result.report, result.stdout)

    def test_report_of_a_missing_macro(self):
        result = self.run_check(PINS, GOOD, ["--master", "other"], report=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("pin_alignment: FAIL, ", result.report)
        self.assertIn("has no macro other", result.report)


if __name__ == "__main__":
    unittest.main()
