"""The SLVT-share check on small hand-written netlists."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

HEAD = """module blk (a, y);
 input a;
 output y;
 wire n1;
"""


def netlist(tmp_path, cells):
    """A one-module netlist with an instance of each named cell."""
    body = "".join(f" {master} u{index} (.A(a),\n    .Y(n1));\n" for index, master in enumerate(cells))
    path = tmp_path / "blk.v"
    path.write_text(HEAD + body + " // a comment; with a semicolon\nendmodule\n")
    return path


def run(path, *extra):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "slvt_share.py"), "--netlist", str(path), *extra],
                          capture_output=True, text=True)


def test_over_the_limit_fails(tmp_path):
    cells = ["BUFx2_ASAP7_75t_SL"] * 33 + ["BUFx2_ASAP7_75t_R"] * 67
    result = run(netlist(tmp_path, cells))
    assert result.returncode == 1
    assert "FAIL SLVT share: 33.0% of 100 cells" in result.stdout


def test_at_the_limit_passes(tmp_path):
    cells = ["INVx1_ASAP7_75t_SL"] * 32 + ["INVx1_ASAP7_75t_L"] * 68
    result = run(netlist(tmp_path, cells))
    assert result.returncode == 0
    assert "PASS SLVT share: 32.0% of 100 cells" in result.stdout


def test_physical_cells_and_macros_are_left_out(tmp_path):
    cells = ["BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_R",
             "TAPCELL_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R", "DECAPx10_ASAP7_75t_R", "fakeram_256x64"]
    result = run(netlist(tmp_path, cells), "--macro", "fakeram_256x64")
    assert result.returncode == 0
    assert "standard cells 4: LVT 0, RVT 3, SLVT 1; 3 taps, fill and decap and 1 macros left out" in result.stdout
    assert "25.0% of 4 cells" in result.stdout


def test_unknown_cell_fails(tmp_path):
    result = run(netlist(tmp_path, ["BUFx2_ASAP7_75t_R", "fakeram_256x64"]))
    assert result.returncode == 1
    assert "FAIL SLVT share: 1 statements or cells not understood" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path / "none.v")
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL SLVT share:")


def test_empty_netlist_fails(tmp_path):
    path = tmp_path / "empty.v"
    path.write_text("")
    result = run(path)
    assert result.returncode == 1
    assert "holds 0 modules" in result.stdout
