"""An ECO level's design description names the patched copies of its sources."""

import json
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "eco_design.py")


def run(folder, design, src):
    out = os.path.join(folder, "out.json")
    status = subprocess.run([sys.executable, SCRIPT, "--design", design, "--src", src, "--out", out],
                            capture_output=True, text=True)
    return status.returncode, out


class EcoDesignTest(unittest.TestCase):
    def write_design(self, folder):
        design = {"top": "top", "files": ["rtl/a.sv", "rtl/b.sv"],
                  "bench": {"top": "tb", "files": ["tb/tb.sv"], "plusargs": ["+test=one"]}}
        path = os.path.join(folder, "design.json")
        with open(path, "w") as stream:
            json.dump(design, stream)
        return path

    def test_patched_files_are_named(self):
        with tempfile.TemporaryDirectory() as folder:
            src = os.path.join(folder, "src")
            for name in ("rtl/a.sv", "tb/tb.sv"):
                os.makedirs(os.path.dirname(os.path.join(src, name)), exist_ok=True)
                open(os.path.join(src, name), "w").close()
            status, out = run(folder, self.write_design(folder), src)
            self.assertEqual(status, 0)
            design = json.load(open(out))
            self.assertEqual(design["files"], [os.path.join(src, "rtl/a.sv"), "rtl/b.sv"])
            self.assertEqual(design["bench"]["files"], [os.path.join(src, "tb/tb.sv")])
            self.assertEqual(design["bench"]["plusargs"], ["+test=one"])

    def test_no_patched_copy_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            status, out = run(folder, self.write_design(folder), os.path.join(folder, "empty"))
            self.assertNotEqual(status, 0)
            self.assertFalse(os.path.exists(out))


if __name__ == "__main__":
    unittest.main()
