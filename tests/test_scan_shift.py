"""Scan shift check on small netlists and on the placed tile, good and broken."""

import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "scan_shift.py")
CASES = os.path.join(ROOT, "tests", "cases", "scan")
PLACED_TILE = os.environ.get("SCAN_SHIFT_TILE_NETLIST")


def work_folder():
    folder = os.path.join(ROOT, "build", "scan", "tests")
    os.makedirs(folder, exist_ok=True)
    return folder


def simulator():
    command = os.environ.get("SCAN_SHIFT_SIMULATOR")
    if command:
        return command
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", ROOT, "tools-gate-sim",
                             "TOP=scan_shift_tb"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise RuntimeError("no simulator command from make tools-gate-sim")
    return result.stdout.strip()


def run(netlist, top, settings, out, blocks=(), report=None):
    command = [sys.executable, SCRIPT, "--netlist", netlist, "--top", top, "--settings", settings,
               "--out", out, "--simulator", simulator(), "--random-bits", "24"]
    for block in blocks:
        command += ["--block-netlist", block]
    if report:
        command += ["--report", report]
    return subprocess.run(command, capture_output=True, text=True)


class SmallNetlists(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="scan_shift_", dir=work_folder())
        self.block = os.path.join(CASES, "scan_block.v")
        self.block_settings = os.path.join(CASES, "block")
        with open(self.block) as stream:
            self.block_text = stream.read()

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def broken(self, old, new):
        self.assertIn(old, self.block_text)
        path = os.path.join(self.folder, "broken.v")
        with open(path, "w") as stream:
            stream.write(self.block_text.replace(old, new, 1))
        return path

    def test_block_passes(self):
        result = run(self.block, "scan_block", self.block_settings, os.path.join(self.folder, "run"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("scan_in[0] -> scan_out[0]: 3 cycles, inverted, delivered", result.stdout)
        self.assertIn("scan_in[1] -> scan_out[1]: 2 cycles, inverted, delivered", result.stdout)

    def test_top_through_blocks_passes(self):
        result = run(os.path.join(CASES, "scan_top.v"), "scan_top", os.path.join(CASES, "top"),
                     os.path.join(self.folder, "run"),
                     blocks=[f"scan_block={self.block}={self.block_settings}"])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("scan_in[0] -> scan_out[0]: 7 cycles, inverted, delivered", result.stdout)
        self.assertIn("scan_in[1] -> scan_out[1]: 4 cycles, true, delivered", result.stdout)

    def test_skipped_flop_fails(self):
        netlist = self.broken(".SI(link_0)", ".SI(scan_in[0])")
        result = run(netlist, "scan_block", self.block_settings, os.path.join(self.folder, "run"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("on no chain", result.stdout)

    def test_scan_enable_low_fails(self):
        netlist = self.broken(".D(d), .SE(scan_en), .SI(a1)", ".D(d), .SE(1'b0), .SI(a1)")
        result = run(netlist, "scan_block", self.block_settings, os.path.join(self.folder, "run"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("scan_out[0]: ", result.stdout)
        self.assertIn("bits wrong", result.stdout)

    def test_clock_gate_without_test_enable_fails(self):
        netlist = self.broken(".SE(scan_en), .GCLK(gated)", ".SE(1'b0), .GCLK(gated)")
        result = run(netlist, "scan_block", self.block_settings, os.path.join(self.folder, "run"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("bits wrong", result.stdout)

    def test_crossed_chains_fail(self):
        netlist = self.broken(".SI(scan_in[1])", ".SI(a0)")
        result = run(netlist, "scan_block", self.block_settings, os.path.join(self.folder, "run"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("reaches", result.stdout)


class PlacedTile(unittest.TestCase):
    """The placed tile with one flop cut out of its chain, and with one scan enable held low."""

    def setUp(self):
        if not PLACED_TILE:
            self.fail("SCAN_SHIFT_TILE_NETLIST names no placed tile netlist")
        self.folder = tempfile.mkdtemp(prefix="scan_shift_tile_", dir=work_folder())
        with open(PLACED_TILE) as stream:
            self.text = stream.read()
        self.flops = {}
        for match in re.finditer(r"SDFHx\d_ASAP7_75t_\w+ +(\\\S+ |\S+) *\((.*?)\);", self.text, re.S):
            pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
            self.flops[match.group(1).strip()] = (match, pins)

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def write(self, text):
        path = os.path.join(self.folder, "opa_tile.v")
        with open(path, "w") as stream:
            stream.write(text)
        return path

    def middle_link(self):
        """A flop whose scan input is the direct output of another flop."""
        by_output = {pins["QN"]: name for name, (_, pins) in self.flops.items()}
        for name in sorted(self.flops):
            match, pins = self.flops[name]
            previous = by_output.get(pins["SI"])
            if previous and previous != name:
                return match, pins, self.flops[previous]
        self.fail("no flop-to-flop scan link in the placed tile")

    def test_skipped_flop_fails(self):
        match, pins, (previous_match, previous) = self.middle_link()
        edits = [(match, f".SI({pins['SI']})", f".SI({previous['SI']})"),
                 (previous_match, f".SI({previous['SI']})", ".SI(1'b0)")]
        text = self.text
        for edit, old, new in sorted(edits, key=lambda item: -item[0].start()):
            text = text[:edit.start()] + edit.group(0).replace(old, new) + text[edit.end():]
        netlist = self.write(text)
        result = run(netlist, "opa_tile", os.path.join(ROOT, "flow", "opa_tile"),
                     os.path.join(self.folder, "run"),
                     report=os.path.join(os.path.dirname(PLACED_TILE), "reports", "scan_chains.txt"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("1 scan flops on no chain", result.stdout)
        self.assertIn("the stitch report has", result.stdout)
        self.assertRegex(result.stdout, r"scan_in\[\d\] -> scan_out\[\d\]: 48[12] cycles")

    def test_scan_enable_low_fails(self):
        match, pins, _ = self.middle_link()
        body = match.group(0).replace(f".SE({pins['SE']})", ".SE(1'b0)")
        netlist = self.write(self.text[:match.start()] + body + self.text[match.end():])
        result = run(netlist, "opa_tile", os.path.join(ROOT, "flow", "opa_tile"),
                     os.path.join(self.folder, "run"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("bits wrong", result.stdout)


if __name__ == "__main__":
    unittest.main()
