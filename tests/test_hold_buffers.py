import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(case, *extra):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "hold_buffers.py"), "--def", str(CASES / f"hold_buffers_{case}.def"),
         "--lef", str(CASES / "hold_buffers.lef"), *extra],
        capture_output=True, text=True)


def test_over_the_limit_fails():
    result = run("over")
    assert result.returncode == 1
    assert "FAIL hold buffers: 2 cells, 8.00 um2, 7.92%" in result.stdout


def test_exactly_at_the_limit_fails():
    result = run("limit")
    assert result.returncode == 1
    assert "7.00% of the cell area" in result.stdout


def test_under_the_limit_passes():
    result = run("under")
    assert result.returncode == 0
    assert "PASS hold buffers: 2 cells, 2.00 um2, 2.11%" in result.stdout


def test_taps_and_macros_are_left_out():
    result = run("under")
    assert "cells 12, cell area 95.00 um2" in result.stdout


def test_missing_lef_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "hold_buffers.py"), "--def", str(CASES / "hold_buffers_over.def")],
        capture_output=True, text=True)
    assert result.returncode == 1


def test_master_without_lef_fails(tmp_path):
    lef = tmp_path / "partial.lef"
    lef.write_text((CASES / "hold_buffers.lef").read_text().replace("MACRO BUFx2_ASAP7_75t_R", "MACRO BUFx2_OTHER"))
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "hold_buffers.py"), "--def", str(CASES / "hold_buffers_over.def"),
         "--lef", str(lef)],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "masters without a LEF" in result.stdout


def test_report_holds_the_printed_lines(tmp_path):
    report = tmp_path / "hold_buffers.txt"
    result = run("under", "--report", str(report))
    assert result.returncode == 0
    assert report.read_text() == result.stdout


def test_report_of_a_failure_holds_the_fail_line(tmp_path):
    report = tmp_path / "hold_buffers.txt"
    result = run("over", "--report", str(report))
    assert result.returncode == 1
    assert report.read_text().splitlines()[-1].startswith("FAIL hold buffers:")
