"""The bump-site generator on a small DEF: written, matched, and stale."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "bump_sites.py")


def def_text(width):
    """A die with 2 um M9 straps, VSS and VDD by turns every 3.6 um."""
    straps = {"VDD": [], "VSS": []}
    x = 6160
    net = "VSS"
    while x < width - 1000:
        straps[net].append(x)
        net = "VDD" if net == "VSS" else "VSS"
        x += 3600
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {width} 100000 ) ;", f"SPECIALNETS {len(straps)} ;"]
    for name, places in straps.items():
        wires = [f"( {place} 0 ) ( * 100000 )" for place in places]
        lines.append(f"- {name} + ROUTED M9 2000 + SHAPE STRIPE {wires[0]}")
        lines += [f"  NEW M9 2000 + SHAPE STRIPE {wire}" for wire in wires[1:]]
        lines.append(f"  + USE {'POWER' if name == 'VDD' else 'GROUND'} ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


class BumpSitesTest(unittest.TestCase):
    def run_script(self, folder, width, *extra):
        path = os.path.join(folder, f"top_{width}.def")
        with open(path, "w") as stream:
            stream.write(def_text(width))
        return subprocess.run([sys.executable, SCRIPT, "--def", path,
                               "--out", os.path.join(folder, "sources.toml"), *extra],
                              capture_output=True, text=True)

    def test_written_file_matches(self):
        with tempfile.TemporaryDirectory() as folder:
            written = self.run_script(folder, 160000)
            self.assertEqual(written.returncode, 0, written.stderr)
            self.assertIn("3 x 2 bumps", written.stdout)
            checked = self.run_script(folder, 160000, "--check")
            self.assertEqual(checked.returncode, 0, checked.stderr)

    def test_hand_edit_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            self.run_script(folder, 160000)
            path = os.path.join(folder, "sources.toml")
            text = open(path).read().replace('["M9", ', '["M9", 1', 1)
            open(path, "w").write(text)
            checked = self.run_script(folder, 160000, "--check")
            self.assertEqual(checked.returncode, 1)
            self.assertIn("stale", checked.stderr)

    def test_narrower_die_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            self.run_script(folder, 160000)
            checked = self.run_script(folder, 110000, "--check")
            self.assertEqual(checked.returncode, 1)
            self.assertIn("stale", checked.stderr)


if __name__ == "__main__":
    unittest.main()
