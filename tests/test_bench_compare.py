"""Testbench settings of a new level against the ECO level's, for the top and a tile tested in place."""

import json
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "bench_compare.py")

BENCH = {
    "top": "opa_tb",
    "files": ["src/tb/opa_tb_fp_pkg.sv", "src/tb/opa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload_k8", "+test=reset_minimum", "+test=passing_bus"],
}
TOP_FILES = ["src/rtl/opa_xfeed.sv", "src/rtl/opa_yfeed.sv", "src/rtl/duckweed_opa.sv"]


def changed(**values):
    return dict(BENCH, **values)


def tile_bench(lead=("src/rtl/duckweed_opa.sv", "src/rtl/opa_xfeed.sv"), instance="dut.u_tile_r0_c0"):
    bench = changed(files=[*lead, *BENCH["files"]])
    if instance is not None:
        bench["instance"] = instance
    return bench


class BenchCompare(unittest.TestCase):
    def run_check(self, candidate, context=False, candidate_text=None):
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            designs = {"reference": {"top": "duckweed_opa", "bench": BENCH},
                       "candidate": {"top": "opa_tile", "bench": candidate},
                       "context": {"top": "duckweed_opa", "files": TOP_FILES}}
            for name, design in designs.items():
                paths[name] = os.path.join(folder, name + ".json")
                with open(paths[name], "w") as out:
                    out.write(candidate_text if name == "candidate" and candidate_text is not None else json.dumps(design))
            report = os.path.join(folder, "bench_compare.txt")
            command = [sys.executable, SCRIPT, "--reference", paths["reference"], "--candidate", paths["candidate"],
                       "--report", report]
            if context:
                command += ["--context", paths["context"]]
            result = subprocess.run(command, capture_output=True, text=True)
            with open(report) as text:
                result.report = text.read()
            return result

    def assertPasses(self, result):
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(result.stdout.splitlines()[-1], "bench_compare: PASS")
        self.assertEqual(result.report, result.stdout)

    def assertFails(self, result, *phrases):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(result.stdout.splitlines()[-1], "bench_compare: FAIL")
        self.assertEqual(result.report.splitlines()[-1], "bench_compare: FAIL")
        for phrase in phrases:
            self.assertIn(phrase, result.report)

    def test_equal(self):
        self.assertPasses(self.run_check(dict(BENCH)))

    def test_changed_plusarg(self):
        plusargs = ["+test=workload_k8", "+test=reset_minimum", "+test=passing_bus_short"]
        self.assertFails(self.run_check(changed(plusargs=plusargs)),
                         'bench.plusargs: reference has "+test=passing_bus", candidate does not',
                         'bench.plusargs: candidate has "+test=passing_bus_short", reference does not')

    def test_removed_plusarg(self):
        self.assertFails(self.run_check(changed(plusargs=BENCH["plusargs"][:2])), '"+test=passing_bus"')

    def test_changed_seconds(self):
        self.assertFails(self.run_check(changed(seconds=60)), "bench.seconds: reference 40, candidate 60")

    def test_seconds_as_a_fraction(self):
        self.assertFails(self.run_check(changed(seconds=40.0)), "bench.seconds: reference 40, candidate 40.0")

    def test_changed_data_folder(self):
        self.assertFails(self.run_check(changed(data=["tests/cases_grade2"])), '"tests/cases_grade2"')

    def test_extra_bench_file(self):
        files = [*BENCH["files"], "src/tb/opa_tb_extra.sv"]
        self.assertFails(self.run_check(changed(files=files)),
                         'bench.files: candidate has "src/tb/opa_tb_extra.sv", reference does not')

    def test_reordered_files(self):
        self.assertFails(self.run_check(changed(files=BENCH["files"][::-1])), "bench.files: order differs")

    def test_missing_key(self):
        bench = {key: value for key, value in BENCH.items() if key != "inc"}
        self.assertFails(self.run_check(bench), "bench.inc: reference [], candidate has no such key")

    def test_tile_in_place_with_context(self):
        self.assertPasses(self.run_check(tile_bench(), context=True))

    def test_tile_in_place_without_context(self):
        self.assertFails(self.run_check(tile_bench()), "bench.instance: reference has no such key",
                         'bench.files: candidate has "src/rtl/duckweed_opa.sv"')

    def test_tile_without_instance(self):
        self.assertFails(self.run_check(tile_bench(instance=None), context=True), "candidate has instance null")

    def test_context_file_after_a_bench_file(self):
        bench = tile_bench()
        bench["files"] = ["src/rtl/duckweed_opa.sv", "src/tb/opa_tb_fp_pkg.sv", "src/rtl/opa_xfeed.sv", "src/tb/opa_tb.sv"]
        self.assertFails(self.run_check(bench, context=True),
                         "context file src/rtl/opa_xfeed.sv stands after the testbench's own files")

    def test_lead_file_not_in_context(self):
        bench = tile_bench(lead=("src/rtl/duckweed_opa.sv", "src/rtl/opa_spare.sv"))
        self.assertFails(self.run_check(bench, context=True),
                         "src/rtl/opa_spare.sv leads the list but is not in the context's files")

    def test_context_file_twice(self):
        bench = tile_bench(lead=("src/rtl/opa_xfeed.sv", "src/rtl/opa_xfeed.sv"))
        self.assertFails(self.run_check(bench, context=True), "src/rtl/opa_xfeed.sv is listed 2 times")

    def test_no_bench_section(self):
        self.assertFails(self.run_check(None, candidate_text=json.dumps({"top": "opa_tile"})),
                         "cannot compare:", "no bench section")

    def test_not_json(self):
        self.assertFails(self.run_check(None, candidate_text='{"bench": {"top": "opa_tb",}'), "cannot compare:")


if __name__ == "__main__":
    unittest.main()
