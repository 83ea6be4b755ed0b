"""Four-state reset check on the top's RTL, and on a copy with one valid flop left without reset."""

import glob
import os
import subprocess
import sys
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "reset_xcheck.py")
FAULTS = os.path.join(ROOT, "tests", "faults")


def simulator():
    command = os.environ.get("RESET_XCHECK_SIMULATOR")
    if command:
        return command
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", ROOT, "tools-gate-sim",
                             "TOP=reset_xcheck_tb"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise RuntimeError("no simulator command from make tools-gate-sim")
    return result.stdout.strip()


def run(name, patch=None):
    command = [sys.executable, SCRIPT, "--rtl", *sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv"))),
               "--out", os.path.join(ROOT, "build", "xcheck", "tests", name), "--simulator", simulator()]
    if patch:
        command += ["--patch", os.path.join(FAULTS, patch)]
    return subprocess.run(command, capture_output=True, text=True)


class ResetXcheck(unittest.TestCase):
    def test_rtl_passes(self):
        result = run("rtl")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("600 cycles after reset, 8 result beats, 0 errors", result.stdout)

    def test_bvalid_without_reset_fails(self):
        result = run("bvalid", "regs_bvalid_no_reset.patch")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("s_axi_bvalid unknown", result.stdout)


if __name__ == "__main__":
    unittest.main()
